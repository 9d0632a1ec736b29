Klodzko-PDC specification
=========================

Klodzko-PDC is the polarimetric H/A/alpha decomposition engine of an onboard quad-polarization SAR product processor. It
takes calibrated pixels from the image formation block in strips 512 pixels wide, forms the 3x3 coherency matrix of each
pixel, averages it over a 7x7 boxcar, finds its eigenvalues and eigenvectors by complex Jacobi rotations, and returns
entropy, anisotropy, mean alpha, span and one of 16 H/A/alpha classes as a 64-bit product word per pixel. It is one flat
block on IHP SG13G2 at 120 MHz, with 14 single-port SRAMs holding six lines of coherency terms, delivered in two
revisions (``base`` and ``narrow``) from one netlist.

What is seen at the ports and in the registers is in the interface note. How the units share the work, the slot and
tag scheme and the front-end arithmetic are in the microarchitecture note. The rotation engine and the parameter unit
have their own notes, and the reference model is described in the model note.

Rate
----

In a sustained stream a pixel enters every ``63 / ENGINES`` core cycles on average, or 16 where that is longer. A
scene's first three lines, for which no product is yet due, enter at one pixel every 16 cycles. Each rotation engine
holds two matrix contexts and runs a fixed three sweeps of three rotations on each pixel, one rotation every 14 cycles
per context, so a context turns over in 126 cycles and an engine takes a pixel every 63 cycles. With two engines the
block takes one pixel every 31.5 cycles on average, 3.81 Mpixel/s at 120 MHz, against the 3.75 Mpixel/s that the rate
asks for. Every unit ahead of the engines is sized for 16 cycles a pixel, so with up to three engines their count alone
sets the rate. Four engines take a pixel every 16 cycles, the shortest slot, from a scene's fourth line on.

The 14-cycle rotation loop is the block's hardest timing. A rotation must read its context, find the pivot's phase and
the Jacobi angle, update and write back before the next rotation on the same pixel. The dependency stays whatever the
pipelining, so the engine was built and timed first, alone, at the slow corner.

Units
-----

=========================  =================================================================  =========  =========
Unit                       Work per pixel                                                     Planned    Measured
                                                                                              cells      cells
=========================  =================================================================  =========  =========
``pixel_input``            skid buffer, scene framing, line history, slots and credits        500        1,005
``calibration``            4x4 complex matrix times the 4-channel vector, 16 cycles           4,500      8,924
``coherency``              Pauli vector, nine terms of T on two multipliers                   2,500      5,375
``line_buffer``            column read, two-cycle capture, masked write                       2,000      2,355
``boxcar``                 seven-row column sums, seven-column window sums, flags             3,000      11,216
``engine_dispatch``        window FIFO, start frames, in-order collection                     500        3,530
``rotation_engine`` (x E)  three sweeps of complex Jacobi rotations, two contexts             8,000      48,901
``parameter_unit``         sort, entropy, anisotropy, alpha, span, class                      3,500      11,096
``product_output``         two-entry buffer, freeze                                           300        212
``register_port``          ``reg_clk`` front end, handshake crossing                          300        92
``config_regs``            staging, active and pending banks, hand-over, control, status      2,000      2,272
``clock_reset``            root clock gates, reset synchronizers                              100        20
=========================  =================================================================  =========  =========

The plan gave about 35,000 cells before scan with two engines and 27,000 with one. ``ENGINES`` is set from the first
synthesis to the count whose total is nearest 32,000, the larger on a tie. The first synthesis measured 88,850 cells
with one engine and 134,668 with two (run S1), so ``ENGINES`` is 1. The measured column is the synthesis of commit
b2febf4, after the pipelining that 120 MHz called for, 95,014 cells in all. With one engine the block takes a
pixel every 63 cycles, 1.90 Mpixel/s, half the rate that two engines would give. The rotation engine runs two CORDIC
steps a cycle instead of the planned four, since one step takes about 2.7 ns at the slow corner, and its note gives
the structure that this costs.

Coherency terms
---------------

Each pixel's coherency matrix ``T = a a^H / 2`` is kept as nine 16-bit terms. The three diagonal terms are unsigned at a
scale of ``2^-16`` (floor, limited to 65535). The six off-diagonal terms are two's complement at half that scale,
``2^-17`` (rounded half up, limited to -32768 and 32767). An off-diagonal term can be as large as the diagonal terms
(``|T_pq| <= sqrt(T_pp T_qq)``), so at one scale a strong coherent scatterer would clamp it while the diagonal is still
in range. A 45-degree dipole (``HH = HV = VH = VV``) at ``T11 = 50,000`` would then read entropy 0.42 instead of 0. At
half scale an off-diagonal term reaches its clamp only beside a diagonal term of 65534 or more. The window sums keep
both scales, in 22 bits each, and the rotation engine doubles the off-diagonal sums on entry, which can need one bit more
there. Span and the trace sum are formed from the diagonal alone and are not affected. The line-buffer word stays 864
bits.

Scenes and the tail
-------------------

Every product of a window row leaves during the line three lines later, so the last three rows of a scene are emitted
while the next scene's first lines enter. When no pixel waits after a scene's last line, ``pixel_input`` starts a
phantom line of 512 zero slots that the line buffer does not store, and up to three such lines drain the tail. The
rules at a scene boundary are these:

* A phantom line that has started always runs to its column 511. A pixel that arrives meanwhile, including the first
  pixel of the next scene, waits in the skid buffer, and ``pix_ready`` falls once both entries are full.
* The next scene's first line starts at the first line boundary after its first pixel has arrived, at column 0. The
  rows of the earlier tail that are still due are emitted during the new scene's lines, and the row masks clip them to
  their own scene, so the new scene's pixels never enter them.
* When a pixel waits at a line boundary, a real line starts and no phantom line is begun. When the tail is empty, no
  phantom line is begun either.

A scene that arrives 200 slots into a phantom line therefore waits for the other 312 slots of that line. The line
buffer's address and the running window sum follow the phantom line's columns throughout, so neither the tail's
products nor the new scene's columns are disturbed.

Clocking
--------

``core_clk`` (8.33 ns) clocks everything but the host half of the register port, which runs on ``reg_clk`` (40 ns,
asynchronous). Root clock gates beside the ``core_clk`` root stop the front end, the line buffer with boxcar and the 14
SRAM clock pins, each engine and the parameter unit whenever that unit holds no pixel, and stop the engines and the
parameter unit while back-pressure freezes the back end. Only the link registers, the activity and credit logic, the
dispatcher, configuration and status stay clocked at idle. Every gate is an sg13g2_slgcp_1 whose test enable is
``scan_en``, so shift reaches every register.

The root gates are fixed beside the ``core_clk`` pin before placement. Their clock pins are reached about 5 ns before
the registers below them, so a path from a register on the tree to a gate has only about 2.5 ns. Each gate therefore
takes its enable from a flop of its own (``front_open``, ``buffer_open``, ``engine_open[k]``, ``param_open`` in
``clock_reset``), which must be placed beside the gate, and only that short wire is timed against the early clock. The
flop is loaded one cycle ahead, on the ordinary tree, with the unit's present need for an edge or the input valid that
arrives in the next cycle: ``slot_valid_next`` for the front end, ``coh_valid_next`` for the line buffer and boxcar, and
the start due at the next edge for each engine. The engine and parameter-unit flops are also masked by the next state of
``freeze``.

This keeps every gate open in every cycle in which its unit needs an edge. A gated unit's registers change only on an
edge, and an idle unit with no input valid stays idle over an edge, so an activity bit that is set in a cycle was set in
the cycle before or raised by an input accepted there, and both are in the flop's input. The engine's ``done`` is the
parameter unit's input valid, and since an engine raises it only while active, the parameter unit's flop takes the
engines' active flags in its place. The freeze mask is the next state of the ``freeze`` register itself, so the engine
and parameter-unit gates are shut in exactly the cycles in which ``freeze`` is high, as the back-pressure rule needs. A
unit may get one edge more than it needs after it goes idle, and the parameter unit is clocked while an engine is
active. Assertions in the RTL check the cover and the freeze rule in every cycle out of reset.

The tree below each root gate is built by the clock tree stage with leaf clusters of at most eight sinks under
sg13g2_buf_4, sg13g2_buf_16 on the levels above them, and delay buffers that balance every branch to the deepest one,
which is the line buffer and boxcar branch with its 14 SRAM clock pins. Until commit 90b8ff4 the leaves took
sg13g2_buf_16 too, the clock buffers covered 8% of the logic region's cell area, and the table below (run G8 after the
tree, at the slow corner with estimated wires) is from that tree:

===========================  ======  ==============  ========  ======
Branch (from)                Sinks   Latency ns      Mean ns   Stages
===========================  ======  ==============  ========  ======
``core_clk``, ungated flops  4,019   1.05 to 5.07    4.58      5 to 38
front end gate               1,157   4.55 to 4.83    4.73      7 to 13
line buffer and boxcar gate  2,922   4.65 to 5.28    5.04      11 to 21
its SRAM clock pins          14      4.71 to 5.15    4.96      16 to 19
engine gate                  2,483   4.41 to 4.85    4.66      10 to 14
parameter unit gate          1,517   4.39 to 4.71    4.63      7 to 12
===========================  ======  ==============  ========  ======

The tree builder hangs some registers and clock gates straight on a level buffer of a gated branch, and the routing
stage's twin drivers at the channel mouths reach registers deep in their channel. Such sinks stood 400 to 1,400 um from
their driver in E19, and all 32 clock pins over the 150 ps slew limit were among them. Both stages therefore give
every register or clock gate more than 300 um from its driving buffer a sg13g2_buf_4 leaf of its own, shared by up to
eight such sinks within 150 um of each other. Buffers, inverters and SRAM clock pins keep their wires.

The SRAM clock pins are taken out of that balance. Their write registers stand a buffer away, the SRAMs need up to
1.02 ns of hold on their data and mask inputs at the slow corner, and they are read over two cycles. So the clock tree
stage removes every delay buffer that leads only to SRAM clock pins, and the SRAMs are clocked ahead of the registers
that write them, by 1.1 ns on the worst-hold mask input of G10 after the tree (4.24 ns against 5.35 ns). With the
balance in place they were clocked 1.46 ns after those registers in the routed P15, and 2,172 endpoints missed hold.

The closing stage reads the routed tree against the port rule, under which every register on a port path must lie
within 0.5 ns of the mean clock arrival of all registers. Where a port register lies more than 0.3 ns after
the mean at the slow corner, the delay buffer nearest above it is taken out, as long as no port register below that
buffer then lies more than 0.3 ns before the mean. The buffer ahead of it in its chain then takes its cell, since the
closing stage has made the inner buffers of every delay chain small. A delay buffer whose input comes from inside a
channel and whose loads lie outside that channel stays, since taking it out would join a net across a macro row.

The closing stage's antenna rounds reroute nets and add diodes after its repair, and it loads no typical corner,
where sign-off holds the clock pins. So a last stage reads the closing stage's wires at all three corners. A tree net
with a register clock pin over 140 ps at the typical corner hands its repeaters more than 600 um from its driver to
an sg13g2_buf_8 beside that driver, and a driver over its slew or capacitance limit is sized up within its family.

The same stage can skew the clocks of the registers at the ends of the worst paths. It is off (``SKEW_ROUNDS = 0``)
until hold on the advanced registers' outputs is planned with it, since the six rounds of run E29 took sign-off's setup
from -0.90 to -0.72 ns and left hold 0.056 ns short at six scan paths. In the rotation loop the worst paths start at the
one-hot cycle index registers, whose own inputs have time to spare (E27: ``phase_iteration[23]`` launched the worst
path, -0.90 ns, with 2.8 ns of slack at its inputs). A register whose outputs are under 0.1 ns of slack moves onto a new
sg13g2_buf_8 that hangs on a higher net of its own branch, the lowest one whose estimated gain covers the shortfall
without taking its inputs under 0.1 ns. The walk up the branch stops at the first cell that is not a buffer, so no
register leaves its clock gate. A register whose inputs are under 0.1 ns, with at least 0.25 ns at its outputs, gets an
sg13g2_buf_2 on its clock pin. The stage repeats both moves for up to ``SKEW_ROUNDS`` rounds on the updated timing. Port
registers keep their clocks, because the port budgets and the port register skew are timed against the tree. In the
shift mode every scan flop is a port register, held to 1.2 ns of the mean register clock arrival, so no register moves
farther than 1.0 ns from that mean at the slow corner. A tree net takes a new buffer only while it stays within the
Liberty fanout limit of 8, and a tree buffer left without a load is removed. The direction and word registers that close
the loop miss on both sides, so skew does not reach them. Hold repair covers the paths that the earlier launches
shorten, but on estimated wires, which E29 showed to be about 0.1 ns more optimistic than sign-off's extraction.

The tree is therefore about 4.6 ns deep at the leaves. The 5% derates, late on the launch branch and early on the
capture branch, cost a path 10% of the depth that the two branches do not share, and the common part is credited back. On the engine's worst loop path the two branches part only
at the last two buffers (0.49 ns of common-path credit), so depth costs the loop little. The engine gate itself
(sg13g2_slgcp_1, the only size with a test enable) drives its first wire with a 0.95 ns slew.

The two clocks meet only in ``register_port``. The request level and the done level cross through two-flop
synchronizers, which the reset of the receiving domain does not clear, so each shows the true level of the other side
across a reset. Address, write data and read data cross as words held stable while the qualifying level is high, so they
need no synchronizer of their own. Their paths are bounded by a maximum delay of one ``core_clk`` period in the
constraints, and the address by half a period, because the staging read uses the copy of it that the core takes at the
edge where the synchronized request rises.

Resets
------

``core_rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer of their own domain, so assertion and release both
fall on a clock edge, and a link output changes only inside its budget. In the core domain each unit then takes the
synchronized reset through a retiming flop of its own on the free clock, which must sit at the unit. Every reset tree is
local to its unit, and the wire across the die from the synchronizer is an ordinary one-cycle data path rather than a
recovery path through the whole tree. Every core unit enters and leaves reset at the same edge, the third after
``core_rst_n`` changes, so no port accepts a transfer while the logic behind it is still in reset. The root gates are
held open for exactly the cycles in which their units are in reset, one gated edge for each cycle of the reset. The
minimum lengths and what each reset alone does are in the interface note. ``scan_mode`` selects the raw reset ports
during test.

Test
----

Full scan in eight chains. Chains 0 to 6 hold the ``core_clk`` registers, balanced within one flop. Chain 7 holds the
``reg_clk`` registers. No chain crosses a clock domain, and no chain ends on a synchronizer's first stage. ``scan_mode``
is 1 throughout test, bypasses the reset synchronizers and is static. ``scan_en`` opens every clock gate and selects
the scan input of every scan flop. In shift both clocks run at 40 ns.

Timing budgets
--------------

Targets are at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast corner (1.32 V,
-40 C). Setup uncertainty is 250 ps and hold uncertainty 50 ps.

==========================  ==============  ============  ==================================
Interface                   Outside delay   Clock         Left inside
==========================  ==============  ============  ==================================
``pix_`` inputs             3.8 ns          ``core_clk``  8.33 - 3.8 - 0.25 = 4.28 ns
``pix_ready``               3.8 ns          ``core_clk``  4.28 ns
``prod_`` outputs           4.5 ns          ``core_clk``  8.33 - 4.5 - 0.25 = 3.58 ns
``prod_ready``              4.5 ns          ``core_clk``  3.58 ns
``reg_`` ports              16 ns           ``reg_clk``   40 - 16 - 0.25 = 23.75 ns
``status_``, ``scan_``      4.165 ns        ``core_clk``  half the period
all ports in shift          10 ns           40 ns         29.75 ns
==========================  ==============  ============  ==================================

Both links use skid buffers, so no port has a combinational path to another, and each budget covers one register and
its wire to the pin. The budgets count from the register whose clock arrival is nearest the mean, which the
constraints choose when they are read, so the flow reads them only once wires are loaded: placement estimates in the
tree stage, the extraction in the closing stage and in the final timing report. The closing stage reads them again
after its skew trim has moved the arrivals, ahead of its setup and hold repair. The SRAM read access (6.45 ns at the
slow corner) is captured two cycles after the read with the macro idle between, as a two-cycle path.

Every stage after synthesis times with the standard-cell Liberty that sign-off reads, the flow platform's copy of the
kit (revision 0.1.3). The kit's own revision 0.1.4 is about 3.5% slower on the rotation engine's data paths at the
slow corner, and synthesis keeps it, so that the frozen netlist stays as it is.

Floorplan
---------

The outline is a rectangle of 1.4:1, sized at RTL freeze so that the scan-inserted standard-cell area is 50% of the area
that the macros and their halos leave free. At the freeze the scan-inserted cell area is 1,740,944 um2, which gives a
die of 2846.40 x 2022.30 um (5,756,275 um2) around a core of 2838.72 x 2014.74 um. The 14 macros (13 of 784.48 x 191.34 um and one of 416.64 x 191.34 um,
2.031 mm2 together) form a block against the west, north and south edges in two columns of seven. Each column has three
face-to-face pairs sharing a pin channel and one single macro with its own channel. The channels open east onto the
logic region, which holds, west to east, the boxcar and line-buffer control at the channel mouths, calibration and
coherency, the engines, then the parameter unit and the product output at the east edge.

The ``narrow`` revision gives a strip at the east edge to the product formatter. Its width is derived from the same
frozen cell area so that utilization becomes exactly 56%, which takes 10.7% of the free area. The strip is 184.80 um
wide, so the ``narrow`` die is 2661.60 x 2022.30 um (5,382,554 um2). No macro lies in the strip
in either revision. In ``narrow`` the east pins keep their order and their positions along the new edge, and every south
and west pin keeps its exact track and coordinate.

Left to the cells of single SRAMs, the four channels would stay below 10% full while the logic region is placed at a
density of 0.82 in ``base`` and 0.87 in ``narrow`` (netlist of commit 01cf227). Each channel therefore also holds the
line-buffer and boxcar logic of its own macro row, in both revisions:

* the capture registers of its macros and the write registers that feed only those macros
* the column sums, history and window sums of every term whose six fields lie in that row (terms 0, 1, 3, 4, 6, 7 and 8)
* the tie cells of these registers

A gate stays in the logic region when the logic that it drives before the next register meets another row's data, so
the saturation check, the sums of the two terms that span two rows (terms 2 and 5) and the boxcar's control stand at
the channel mouths. Global placement may pull a cell into a neighbouring channel, and each such cell is moved back
into its own row's channel before legalization. The pocket of rows beside the 512x32 macro is part of the channels'
fence and kept empty, since its cells could reach the lower channels only across the macros. The logic region is then
placed at a density of 0.74 in ``base`` and 0.89 in ``narrow``, and the channels at about 44%.

Global placement is routability-driven. In ``base`` the channel mouths are hard blockages from the floorplan on. They
were partial (40%) until commit 90b8ff4, and legalization, which reads a partial blockage as a hard one, pushed the
cells that global placement had put there to the mouths' edges and packed those rows full. In ``narrow`` the mouths
are partial blockages for global placement only. There the ``core_clk`` pin, which keeps its base position,
lies about 270 um from the east edge, so a second partial blockage (70%) keeps room at the root for the first levels
of the clock tree. The logic region of ``narrow`` cannot spare the mouths or the root area, so there both blockages
are removed after global placement.

The SRAMs block Metal2 and Metal4 over their whole area, so no signal net may join two channels. A load in another
channel than its driver is reached through a buffer at the east mouth of that channel, which the flow adds after
placement and after every repair step.

Signals use Metal1 to Metal5. TopMetal1 carries the block's supply straps and pins, and TopMetal2 is left to the chip.
The macros' Metal4 supply pins are reached by Metal5 straps over the macros. The measured sizes of each floorplan are in
the floorplan run records.
