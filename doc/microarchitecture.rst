Microarchitecture
=================

This note fixes how the units of ``klodzko`` divide the work, the signals between them and the arithmetic of the front
end. The rotation engine and the parameter unit have notes of their own for their inner arithmetic.

Clocks and gating
-----------------

Everything runs on ``core_clk`` except the ``reg_clk`` half of ``register_port``. Root clock gates (``clock_gate``, an
sg13g2_slgcp_1 whose test enable is ``scan_en``) sit in ``clock_reset`` beside the root. The gates see the clock about
5 ns before the registers below them, so no gate takes its enable from logic. Each takes it from a flop of its own in
``clock_reset``, which must be placed beside the gate, and the logic that forms the enable for the next cycle ends in
that flop on the ordinary tree.

=================  =========================================  ===================  ===================================
Gated clock        Units                                      Enable register      Next-cycle enable
=================  =========================================  ===================  ===================================
``clk_front``      ``calibration``, ``coherency``             ``front_open``       ``slot_valid``, either unit active
                                                                                   or ``slot_valid_next``
``clk_buffer``     ``line_buffer`` (14 SRAM clock pins),      ``buffer_open``      ``coh_valid``, either unit active
                   ``boxcar``                                                      or ``coh_valid_next``
``clk_engine[k]``  ``rotation_engine`` k                      ``engine_open[k]``   (its start, the start due next or
                                                                                   its ``active``) and not
                                                                                   ``freeze_next``
``clk_param``      ``parameter_unit``                         ``param_open``       (its ``active`` or any engine
                                                                                   active) and not ``freeze_next``
=================  =========================================  ===================  ===================================

Each enable register is loaded with the unit's present need for an edge or with the input valid that arrives in the
next cycle, which covers every cycle in which the unit needs an edge (the specification, Clocking). The parameter unit
takes the engines' active flags for its next input valid, since an engine forms ``done`` inside itself. The engine and
parameter-unit registers are masked by ``freeze_next``, the next state of ``freeze``. Assertions in ``klodzko`` check in
every cycle out of reset that each register covers its unit's present need and that those two gates are shut while
``freeze`` is high.

``pixel_input``, ``engine_dispatch``, ``product_output``, ``config_regs`` and the core half of ``register_port`` stay on
the free clock. Each gated unit exports ``active``, the OR of its own pipeline valid registers. Synthesis may add
fine-grained gates below the root gates.

Reset
-----

``clock_reset`` synchronizes ``core_rst_n`` and ``reg_rst_n`` with ``sync_2ff`` (two flops, asynchronous clear) and
gives ``core_rst_sync_n`` and ``reg_rst_sync_n``. ``scan_mode`` selects the raw port instead. Control registers take the
synchronized reset in the asynchronous-clear form. Wide datapath registers whose value is never used before a valid
strobe may go without reset, except link outputs, which reset to 0.

In the core domain each unit takes ``core_rst_sync_n`` through a retiming flop of its own on the free ``core_clk``, so
that its reset tree is local and the wire from the synchronizer is an ordinary one-cycle path. ``klodzko`` holds one
flop for each of these:

* ``pixel_input``
* the front end (``calibration`` and ``coherency``)
* ``line_buffer``
* ``boxcar``
* ``engine_dispatch``
* each ``rotation_engine``
* ``parameter_unit``
* ``product_output``
* ``config_regs``

The flops have no reset and a ``keep`` attribute, and their registers are named ``*_reset_retimed``. In scan mode every
unit takes the raw ``core_rst_n``. Every unit enters and leaves reset at the same edge, three ``core_clk`` edges after
``core_rst_n`` falls or rises. The ``reg_clk`` domain holds only the register port's few flops, so its reset needs no
retiming flop.

The gate enable registers take ``core_rst_sync_n`` directly. They are set at the edge at which the units enter reset
and released at the edge at which they leave it, so every gate is open for exactly the cycles in which its units are in
reset, and a gated unit sees one edge for each ``core_clk`` cycle that ``core_rst_n`` is held low (18 at the minimum
length).

Pixel slots
-----------

``pixel_input`` takes pixels into a two-entry skid buffer (``pix_ready`` is the registered "not full" of that buffer,
forced low while ``RUN`` is 0 or in reset) and issues them into the front end as slots, at most one every 16 cycles.
It keeps the column and line counters and the framing state, so that every later unit is a fixed pipeline that needs no
knowledge of scenes.

Lines are counted globally from reset by ``line`` (``g``); the line buffer slot written by line ``g`` is ``g mod 6``. A
history of the last seven lines (``g - 6`` to ``g``) keeps, for each, whether it was a real line of a scene and whether
it was the scene's first line. Scene membership is found from the first-line marks, since one parity bit cannot tell
apart the scenes of one or two lines that can share the seven-line span. A line is real when its pixels come from a scene; a phantom line is
one that the block makes itself to drain a scene's tail.

The window row ``w = g - 3`` is emitted during line ``g`` when line ``g - 3`` is real. Row mask bit ``i`` (0 to 6) is set
when line ``g - i`` is real and in the same scene as line ``g - 3``; the window is clipped at the scene's edges exactly
by these masks. The window row is its scene's first line when line ``g - 4`` is not in its scene, and its last line when
line ``g - 2`` is not in its scene.

A drain is pending while no scene is open, any of lines ``g - 3``, ``g - 2``, ``g - 1`` is real and a new line ``g``
is about to start. Inside an open scene a late pixel never starts a phantom line.
If a pixel is waiting at the head of the skid buffer, that pixel's line becomes line ``g``: a new scene's line when the
pixel opens one, otherwise handled by the framing rules. If none is waiting when the first slot of the line is due, a
phantom line starts and runs all 512 slots with zero data, while real pixels wait. A phantom line writes nothing into
the line buffer.

The slot at column ``c`` of a line that emits gives window centre ``c - 3`` when ``c >= 3``, and at ``c = 511`` also
the centres 509, 510 and 511, so it yields 0, 1 or 4 windows. ``pixel_input`` keeps a credit count of free entries in
the dispatch FIFO (8 at reset), spends the slot's windows when it issues it, and gets one back for each start that
``engine_dispatch`` reports. A slot is issued only when its windows are covered.

The slot tag travels unchanged with the slot through calibration, coherency and the line buffer to the boxcar:

=========  ==================  ==============================================================================
Tag bits   Name                Meaning
=========  ==================  ==============================================================================
8:0        ``column``          column ``c`` of this slot
11:9       ``write_slot``      ``g mod 6``
12         ``write``           1 for a real pixel (the line buffer stores it), 0 for a phantom
19:13      ``row_mask``        bit ``i``: line ``g - i`` is inside the window row's scene (bit 0 the current line)
20         ``emit``            this line emits window row ``g - 3``
21         ``row_first``       the window row is its scene's first line
22         ``row_last``        the window row is its scene's last line
=========  ==================  ==============================================================================

Framing is judged when a pixel is taken, so an orphan never enters the skid buffer. Framing errors and the
``pixel_taken`` count for ``BUSY`` are reported to ``config_regs`` by one-cycle strobes, one cycle after the transfer.

Front-end arithmetic
--------------------

All shifts are arithmetic (floor), and only the off-diagonal coherency terms add half a step first.
``sat16`` limits to [-32768, 32767] and ``satu16`` to [0, 65535].

Calibration, with input channels ``x_j`` and active coefficients ``C_rc`` (both complex, 16-bit parts, coefficients
with 13 fraction bits), forms for each output channel ``r``::

    acc_re = sum over c of (C_rc.re * x_c.re - C_rc.im * x_c.im)
    acc_im = sum over c of (C_rc.re * x_c.im + C_rc.im * x_c.re)
    y_r = (sat16(acc_re >> 13), sat16(acc_im >> 13))

Sixteen complex products on one pipelined complex multiply-accumulate, 16 cycles a slot. The accumulators are exact
(35 bits). Each product takes two cycles. The first reduces the partial products of both real products of a part to
one carry-save pair, with the subtracted product formed as ``C_rc.im * ~x_c.im + C_rc.im``, and the second adds the
pair into the accumulator. The sample multiplexers are steered by a one-hot column register kept beside the sample
count, and each part has its own copies of the shared operand registers and of the accumulator's clear.

Coherency forms the Pauli vector with HV and VH averaged, as exact 17-bit complex sums, ``a1 = y_HH + y_VV``,
``a2 = y_HH - y_VV`` and ``a3 = y_HV + y_VH``, then the nine terms of ``T = a a^H / 2``, the diagonal at a scale of
``2^-16`` and the off-diagonal at half that, ``2^-17``::

    T11 = satu16((a1.re^2 + a1.im^2) >> 17)        (T22 from a2, T33 from a3)
    T12 = a1 * conj(a2):  Re T12 = sat16((a1.re*a2.re + a1.im*a2.im + 2^17) >> 18)
                          Im T12 = sat16((a1.im*a2.re - a1.re*a2.im + 2^17) >> 18)
    T13 = a1 * conj(a3),  T23 = a2 * conj(a3), alike

Since ``|T_pq| <= sqrt(T_pp T_qq)``, an off-diagonal term can be as large as the diagonal terms. At half scale it fits
its signed 16 bits wherever the diagonal terms fit theirs, so a coherent scatterer such as a 45-degree dipole
(``T11 = T33 = |T13|``) keeps its true off-diagonal value up to the diagonal clamp. The window sums keep the two scales,
and the rotation engine doubles the off-diagonal sums on entry.

Eighteen real products, two for each term. One cycle reduces both products of a term to a carry-save pair (the
subtracted one again as ``a * ~b + a``), and the next adds the pair, shifts and limits it. The term order everywhere is T11, T22, T33, Re T12, Im T12, Re T13,
Im T13, Re T23, Im T23 (terms 0 to 8), term ``t`` at bits ``[16t+15:16t]`` of ``coh_terms``. A term is at its clamp
value when a diagonal term is 65535 or an off-diagonal term is 32767 or -32768.

Line buffer
-----------

Six stored lines of nine terms are 54 fields of 16 bits per column, one 864-bit word at address ``column``. Field
``f = 6 t + s`` holds term ``t`` of line slot ``s`` at word bits ``[16f+15:16f]``. Macro ``m`` (``sram_512x64``,
0 to 12) holds word bits ``[64m+63:64m]`` and the ``sram_512x32`` holds bits ``[863:832]``, so a term's six fields lie in
at most two macros.

For each slot the line buffer reads the column in every macro, captures the data exactly two cycles after the read with
no access to that macro in between (a two-cycle path: the read access takes 6.45 ns of the 8.33 ns period at the slow
corner), then, for a real pixel, writes the nine current terms into slot ``write_slot`` with the bit mask. An assertion
in ``line_buffer`` checks that every capture follows a read by exactly two cycles with the macro idle between.

The boxcar only adds rows, so the line buffer hands it the captured word in slot order and never reorders it. Slot
``s`` holds line ``g - i`` with ``i = (write_slot - s) mod 6``, and ``i = 6`` for the slot that the current pixel
overwrites. When a slot enters, the row mask is rotated into that order, and on capture every field of a slot whose
line is outside the window row's scene is cleared, as is the current line when its own mask bit is clear. ``lb_tag``
equals the slot tag except bits 19:14, which hold the mask of slots 5 to 0. Each term has its own register copies of
the write select and of both masks, so that no select drives more than one term's fields.

BIST inputs are tied inactive and ``A_DLY`` is tied to 1 inside the wrappers.

Boxcar
------

The boxcar forms the seven-row column sums of all nine terms from the fields that the line buffer has already masked,
one carry-save tree and one prefix adder a term in one cycle, and keeps the last seven columns' sums. When the slot's line emits, it gives the window for centre ``x = c - 3`` (when ``c >= 3``) and at
``c = 511`` the three further centres, one window a cycle, each the sum of the column sums for columns ``x - 3`` to
``x + 3`` that lie within 0 to 511. Window sums are exact: 22 bits, unsigned for the diagonal and two's complement for
the rest. Window flags: ``border`` (some row mask bit clear, or ``x < 3``, or ``x > 508``), ``saturation`` (some term of
an in-window pixel at its clamp value), ``first`` (``row_first`` and ``x = 0``), ``last`` (``row_last`` and
``x = 511``).

Dispatch and engines
--------------------

``engine_dispatch`` holds windows in an eight-entry FIFO, a ring of seven behind a head entry that drives the engines'
start inputs. The head is loaded in seven slices, each from its own copies of the queue state, so that no load select
reaches more than 29 bits. A frame counter runs from 0 to 125. Engine ``k`` (of ``E``)
has start frame ``a_k = floor(63 k / E)`` for context A and ``a_k + 63`` for context B, so the starts of all contexts are
at least 15 cycles apart. At each start frame, when the FIFO is not empty, its head enters that context. Starts are
therefore in FIFO order and, since every engine has the same fixed latency, results return in the same order and at the
same spacing, so collection is an OR of the engines' result strobes. The dispatcher reports each start to
``pixel_input`` as a credit. It passes the window trace sum ``T11 + T22 + T33`` (24 bits) and the four window flags as
the tag ``{trace[23:0], last, first, saturation, border}``. The trace and the normalized terms (``start_terms``, as the
rotation engine note defines them) are formed from the head registers while the head waits and registered at the end
of that cycle, so they are ready in the earliest cycle that can start the entry. The normalizing shift of each window
is formed as the window arrives and queued beside it, so that cycle only shifts.

Each context turns over in 126 cycles, so an engine takes a pixel every 63 cycles, and the block one every ``63 / E``
cycles on average.

Datapath timing
---------------

Every register-to-register path of the datapath is planned for about 6 ns of logic at the slow corner, which leaves
the rest of the 8.33 ns period to wires, buffers and the 5% derate. Three rules keep it there:

* A product or a sum of more than three operands ends the cycle as a carry-save pair, and the adder that resolves it
  is in the next cycle. Adders are ``engine_adder`` prefix trees, whose merge nodes are kept so that logic optimization
  cannot fold them back into carry chains.
* No register that selects or steers a word drives more than about 32 loads where the path is long. Copies are
  separate registers with a ``keep`` attribute, because synthesis merges identical flip-flops.
* A select is decoded into a register the cycle before it is used, rather than decoded from control state in the
  cycle of use.

The front-end units keep their latencies (calibration 20 cycles from ``slot_valid`` to ``cal_valid``, coherency 12
cycles to ``coh_valid``, 4 cycles from ``coh_valid`` to ``lb_valid``, 2 cycles to the first window), because the
products only moved from single registers into carry-save pairs. The rotation engine note gives the engine's
structure.

Each unit was synthesized alone with the flow's script (hierarchy kept, clock gates, ``flow/abc_delay.script``) and
timed with OpenSTA at the slow corner (1.08 V, 125 C, 5% derate, 250 ps setup uncertainty) with no wires, both as
synthesized and after OpenROAD ``repair_design -buffer_gain 4.0``. The line buffer's SRAM read is timed as the two-cycle
path that the constraints give it. Slack is in ns, cells are from the block synthesis.

===================  ===============  ====================  =================  ===============  ======================
Unit                 Cells            Largest flop fan-out  Slack, unbuffered  Slack, buffered  Slack at placement, P7
===================  ===============  ====================  =================  ===============  ======================
``calibration``      8,431 / 8,844    126 / 87              -0.92 / +2.36      -0.61 / +3.34    -6.0
``coherency``        5,197 / 5,385    28 / 45               -0.97 / +3.14      -0.81 / +3.53    -5.5
``line_buffer``      4,527 / 2,355    1,008 / 17            -30.21 / +6.52     +0.88 / +6.52    ..
``boxcar``           9,859 / 11,223   277 / 30              -1.83 / +3.65      +1.69 / +4.08    -8.7
``engine_dispatch``  3,492 / 3,529    204 / 36              +2.97 / +3.37      +2.86 / +2.94    -3.55
``rotation_engine``  45,637 / 45,014  555 / 75              -17.78 / -4.10     -0.39 / +0.59    -14.3
===================  ===============  ====================  =================  ===============  ======================

Each pair is before and after, and the placement column is the worst endpoint of the unit in run P7 before these
changes. The largest remaining unbuffered losses are combinational nets with hundreds of loads
inside the engine, which placement buffers. The block synthesis gives 88,120 cells, against 88,850 before, with 11,217
flip-flops instead of 10,405. The written netlist shrinks from 110,845 to 87,866 instances, since the kept prefix
levels no longer leave about 22,000 buffers behind. Run P10 placed this state (the run record Placement after the
datapath pipelining), and the later changes to the engine and the parameter unit are given in their own notes.

Back-pressure
-------------

``product_output`` is a two-entry buffer. While both entries are full, ``freeze`` is high. ``freeze`` comes straight
from a register. It stops the dispatcher's frame counter and starts, and its next state ``freeze_next`` shuts the
engine and parameter-unit clock gates through their enable registers in the same cycles, so the whole back end holds
still and loses nothing. The parameter unit gives at most one word every 15 cycles, so a word that completes in the
cycle ``freeze`` rises always has its entry.

Parameter unit
--------------

It takes each engine result with its tag, sorts the eigenvalues with their ``V`` terms, forms the product word as the
interface note gives it, and reports a scene's first product to ``config_regs`` as it is classified, so that the pending
thresholds become active for that product and every later one. It samples ``pending_valid`` and copies the chosen
threshold set one cycle before the classification. Neither can change in that cycle, because no scene copy is made
while a first product is in flight.

Configuration and register port
-------------------------------

``register_port`` holds the access words on ``reg_clk`` and passes the request level to the core through ``sync_2ff``.
``config_regs`` decodes the held address into registers every cycle. The staging read selects its word from the
decode taken at the edge where the synchronized request rises, and the access is performed two cycles after that edge,
with the decode of the cycle before. It raises ``cfg_done``, which returns through a second ``sync_2ff`` and raises
``reg_ack``.
Neither synchronizer is cleared by the reset of its own domain. ``config_regs`` leaves a core reset with
``request_stale`` set, and the flag clears the first time the synchronized request is low. A request that was already
high when the reset ended is therefore acknowledged without being performed, with read data 0 and ``ACCESS_DROPPED``
set.

A commit sets ``copy_armed``. ``pixel_input`` stores ``copy_armed`` with every pixel it takes into the skid buffer, and
when that pixel opens a scene it gives ``copy_taken`` one cycle later. ``config_regs`` then clears ``copy_armed`` and
sets ``copy_selected``, so a commit or disarm performed in that same cycle applies to a later scene. Staging writes are
refused while either flag is set.

The copy is made on ``scene_copy``, which comes with the slot of every scene's first pixel, when ``copy_selected`` is
set. Calibration reads the coefficients of a slot in the 16 cycles after its ``slot_valid``, and slots are at least 16
cycles apart. The active bank changes on the edge after ``scene_copy``, so every read of the new pixel sees the new set
and no read of the previous pixel does. At the same edge the staging thresholds enter the pending bank and
``pending_valid`` is set.

The parameter unit raises ``promote`` with a scene's first product while ``pending_valid`` is set, and the pending
bank becomes active on its rising edge. That product must belong to the scene that made the copy. ``config_regs``
counts the scenes whose first pixel has entered calibration and whose first product has not yet been classified
(``scene_copy`` counts up, a rising edge of ``param_valid`` with ``param_first`` counts down), and gives
``first_pending`` while the count is not zero. While ``first_pending`` is high, ``pixel_input`` treats a head pixel
that opens a scene and carries ``copy_armed`` as absent. The scene waits, phantom lines drain the earlier tails, and
the copy is made only when no earlier first product is left to take the new thresholds. A scene's first product is
classified during the third line after the scene's first line, so at most four scenes are counted at once and the count
has 3 bits.

Unit boundaries
---------------

Port lists of the units, as instantiated by ``klodzko``. Clocks and resets are omitted: each unit has ``clk`` and
``rst_n``.

``pixel_input``: ``pix_valid``, ``pix_ready``, ``pix_data[127:0]``, ``pix_first``, ``pix_last``, ``run``,
``copy_armed``, ``first_pending``, ``credit_return``, ``slot_valid``, ``slot_valid_next`` (the slot issued at the next
edge), ``slot_data[127:0]``, ``slot_tag[22:0]``,
``copy_taken`` (strobe one cycle after a scene's first pixel is taken while a copy is armed), ``scene_copy`` (strobe
with the slot of a scene's first pixel), ``pixel_taken``, ``error_orphan``, ``error_first``, ``error_last``.

``calibration``: ``slot_valid``, ``slot_data``, ``slot_tag``, ``coef[511:0]`` (active bank, entry ``4r + c`` at
``[32(4r+c)+31:32(4r+c)]`` as in the register), ``cal_valid``, ``cal_data[127:0]`` (pixel word layout),
``cal_tag[22:0]``, ``active``.

``coherency``: ``cal_valid``, ``cal_data``, ``cal_tag``, ``coh_valid``, ``coh_valid_next`` (next state of
``coh_valid``), ``coh_terms[143:0]``, ``coh_tag[22:0]``, ``active``.

``line_buffer``: ``coh_valid``, ``coh_terms``, ``coh_tag``, ``lb_valid``, ``lb_rows[1007:0]`` (the current line's
term ``t`` at ``[16t+15:16t]``, then field ``f`` of the captured word at ``[16f+159:16f+144]``, all cleared outside the
window row's scene), ``lb_tag[22:0]`` (row mask in slot order), ``active``.

``boxcar``: ``lb_valid``, ``lb_rows``, ``lb_tag``, ``window_valid``, ``window_sums[197:0]`` (term ``t`` at
``[22t+21:22t]``), ``window_flags[3:0]`` ({last, first, saturation, border}), ``active``.

``engine_dispatch``: ``window_valid``, ``window_sums``, ``window_flags``, ``freeze``, ``freeze_next``, ``credit_return``,
``frame[6:0]``, ``start[E-1:0]``, ``start_context``, ``start_terms[206:0]``, ``start_tag[27:0]``,
``done[E-1:0]``, the engines'
``done_lambda``, ``done_v``, ``done_tag`` (flattened by engine), ``result_valid``, ``result_lambda[74:0]``,
``result_v[107:0]``, ``result_tag[27:0]``, ``engine_enable_next[E-1:0]`` (gate enables for the next cycle),
``engine_active[E-1:0]``.

``rotation_engine``: as in the rotation engine note.

``parameter_unit``: ``result_valid``, ``result_lambda``, ``result_v``, ``result_tag``, ``thresholds[95:0]``,
``pending_thresholds[95:0]``, ``pending_valid``, ``promote`` (strobe), ``param_valid``, ``param_word[63:0]``,
``param_first``, ``param_last``, ``active``. Threshold ``n`` (register 0x20 + n) is at ``[12n+11:12n]``.

``product_output``: ``param_valid``, ``param_word``, ``param_first``, ``param_last``, ``prod_valid``, ``prod_ready``,
``prod_data``, ``prod_first``, ``prod_last``, ``freeze``, ``freeze_next``, ``product_sent``.

``register_port`` (both clocks, with ``reg_rst_n`` as its only reset): ``reg_clk``, ``reg_rst_n`` side ports, the core
side ``cfg_req`` (synchronized level), ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]`` (held words, qualified by
``cfg_req``), ``cfg_done`` (level from the core), ``cfg_rdata[31:0]`` (held in the core domain).

``config_regs``: the core side of the register port, ``copy_taken``, ``scene_copy``, ``promote``, ``param_valid``,
``param_first``, ``pixel_taken``, ``product_sent``, the error strobes, ``run``, ``copy_armed``, ``first_pending``,
``coef``, ``thresholds``, ``pending_thresholds``, ``pending_valid``, ``status_busy``, ``status_error``.

``clock_reset``: raw clocks and resets, ``scan_mode``, ``scan_en``, the next-cycle gate enables; gated clocks, the gate
enable registers and synchronized resets.
