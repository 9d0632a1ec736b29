Design review
=============

The plan was reviewed once before design work, against the requirements alone, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the specification and what covers it. The
review also found the macro area, the outline, the pin counts per edge, the port budgets, the line-buffer word and its
field map, the two-cycle SRAM read, the routing layers and scan in shift sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With T11 = T22 = 2 and T12 = 1, a single CORDIC vectors to 2 theta and rotation CORDICs driven by its bits turn
       the other terms by 90 instead of 45 degrees; the gain 1.647 was not removed (diagonals 3.65 and 0.35 instead of
       3 and 1).
     - high
     - Double-rotation CORDIC for the angle, whose bits drive plain rotations by theta; constant gain correction inside
       the loop; step count from the model's precision study.
     - Engine-alone bench against the model with both review cases; top-level bench bit-exact against the model.
   * - R2
     - Load and unload as two extra cycles make a context last 128 cycles, not a multiple of the 14-cycle slot, so an
       engine takes a pixel every 70 cycles (3.43 Mpixel/s with two engines).
     - high
     - Shadow load through a bypass at the first read, unload from the last write; a context turns over in 126 cycles.
     - Workload run prints engines and cycles per pixel (goal ``engine_cycles_per_pixel`` at most 64); assertion in
       ``rotation_engine`` that each context issues only on its own slots.
   * - R3
     - Span as the window trace needs 24 bits; a 20-bit field saturates at a mean trace of 21,399.
     - medium
     - Span is the window's mean trace, 18 integer and 2 fraction bits.
     - ``stalls`` run with full-scale pixels against the model; model tests at full scale.
   * - R4
     - All 131 pixel inputs and their skid buffer in one channel mouth need 69% of a capped mouth.
     - medium
     - Pixel pins spread over the four west mouths; registers in the logic region, or in the mouths if placement
       shows the budget needs it.
     - Placement density and input-path slack in the floorplan trial record.
   * - R5
     - Multipliers were under-planned by about 3,000 cells, and the nearest-count rule picked one engine.
     - medium
     - Cell table corrected; ``ENGINES`` nearest 32,000, the larger on a tie; corrected again at the first synthesis.
     - First synthesis record with cells by unit.
   * - R6
     - A 4% strip leaves utilization at 55.2%, not 56%.
     - low
     - Strip width derived from the 56% rule and the frozen cell area.
     - Floorplan record and the floorplan check (strip width from the same rule).
   * - R7
     - Thresholds copied at a scene's first product, about 49,000 cycles after its coefficients, let a commit for
       scene N+2 split scene N+1 between two sets.
     - high
     - Both sets copied at the accepted first pixel; thresholds into a pending bank promoted at the scene's first
       product; a commit held off while a copy or promotion is pending.
     - ``commit`` and ``workload`` runs against the model.
   * - R8
     - A core reset during a read raises ``reg_ack`` with cleared or mixed data; a port reset during capture clears the
       held words.
     - medium
     - Held words without reset; ``reg_ack`` falls only after ``reg_req``; no request after a port reset until done
       is low; outcomes stated in the interface note.
     - ``reset_core``, ``reset_reg`` and ``reset_both`` runs, each reset in every phase of a transfer.
   * - R9
     - An asynchronously asserted reset clears link outputs mid-cycle on an untimed path.
     - medium
     - Assertion and release through two flops of the domain's clock; minimum reset lengths in cycles.
     - Bench monitors that outputs change only at their clock's edges; the reset runs.
   * - R10
     - With ``pix_ready`` low while the tail drains, each scene costs 1,539 x 32 cycles, and the bottom lines sum stale
       rows unflagged.
     - medium
     - Next scene enters while the tail drains; windows clipped by their own scene's rows; tail drains alone.
     - ``framing`` run with back-to-back short scenes and a drain alone, against the model.
   * - R11
     - After a core reset, the next scene is processed with reset values before the host can reload.
     - medium
     - ``RUN`` bit cleared by core reset holds ``pix_ready`` low; sticky ``CONFIG_LOST``.
     - ``reset_core`` run with pixels offered before the reload.
   * - R12
     - Off-diagonal terms were kept at the diagonal scale in signed 16 bits, so they clamped at 32767 while the diagonal
       ran to 65535. A 45-degree dipole at ``T11 = T33 = 50,000`` read ``Re T13 = 32767``, eigenvalues 82,768, 17,234
       and 0 instead of 100,000, 0 and 0, and entropy 0.42 instead of 0 (class 9 instead of 1). A model with the same
       16-bit terms agreed with the RTL.
     - high
     - Off-diagonal terms at half the diagonal scale, rounded half up; the engine doubles them on entry and normalizes
       with a shift from -1. The line-buffer word stays 864 bits. Rounding also lowers the chain's error on weak scenes
       below that of the old floor.
     - Model tests of the dipole pixel, scene and engine entry; ``workload`` run with a dipole block against floating
       point; engine bench edge cases that need 23 bits on entry.
   * - R13
     - A commit was held off while a copy or promotion was pending. A second commit before ``RUN`` is set then waits
       for a pixel that cannot be taken until ``RUN`` is written, so the port locks up; between scenes every access,
       status reads included, waits for the next scene.
     - high
     - Every commit is acknowledged at once and a repeated one leaves the copy armed. Instead, a scene that brings a
       new set waits in the input buffer until the first product of every earlier scene has been classified. This also
       keeps a short earlier scene without a copy of its own from taking the pending thresholds.
     - ``registers`` run with two commits before ``RUN``; ``commit`` run with commits between short scenes, against
       the model.
   * - R14
     - A scene whose first pixel arrives while the tail drains alone, 200 slots into a phantom line, belongs at column 0
       while the line buffer address and the running window are at column 200. Following either the new scene or the
       tail would corrupt the other.
     - medium
     - None needed. A phantom line once started runs to column 511 while the new scene waits in the skid buffer, and
       the new scene's first line starts at the next line boundary. The remaining tail rows are emitted during its
       lines and clipped by their own row masks. The rule is now stated in the specification.
     - ``framing`` run with a scene offered about 200 slots into a drain alone, against the model.
   * - R15
     - Staging writes after a commit still reached the armed copy. A scene whose first pixel arrived while set B was
       half written used half of B and half of the committed set A, and nothing reported it.
     - high
     - Staging is locked from the commit until the scene's first pixel starts calibration. A write in that time is
       acknowledged, changes nothing and sets ``STAGING_LOCKED``, which drives ``status_error``. ``DISARM``
       (``COMMIT`` bit 1) ends an armed copy so that the host can replace it.
     - ``commit`` run with staging writes while armed and while selected, a disarm and reload; ``registers`` run for
       the new ``COMMIT`` and ``STATUS`` bits.
   * - R16
     - Copying the matrix when the first pixel of the next scene is accepted would give most of the previous scene's
       last pixel, still in calibration, the new coefficients.
     - high
     - Already handled for the matrix, since the active bank changes with the slot of the scene's first pixel, at least
       16 cycles after the previous slot and after its last coefficient read. The set is now selected when that pixel
       is accepted, and staging stays locked until the copy, so the rule seen at the ports is exact.
     - ``commit`` run with scenes back to back and a new matrix, against the model.
   * - R17
     - A core reset between a performed write and its acknowledge left the request high, so the write was performed
       again after the reset. ``RUN`` could return to 1 with reset coefficients, and a repeated ``STATUS`` write could
       clear ``CONFIG_LOST``.
     - medium
     - The request synchronizer is not cleared by the core reset. A request still high when the reset ends is
       acknowledged without being performed, a read returns 0, and ``ACCESS_DROPPED`` is set.
     - ``reset_core`` run with a core reset in every cycle of a transfer.
