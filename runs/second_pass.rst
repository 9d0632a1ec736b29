Second pass: channel nets, root gates and the frozen netlist
============================================================

The runs below take the frozen RTL (commit b2febf4, the P11 netlist) through the flow again after the first full pass
G1. Each changed one thing that G1 had shown. G2 ran an earlier form of the changes in commit 90d29f1, C6 ran that commit's
placement and clock tree stages, and G3 continues C6 with the route stage of the commit that adds this record.

Nets between channels
---------------------

In G1, 85 signal nets had pins in two of the four SRAM channels and none in the logic region, and seven of them ended
as 534 Metal4 shorts to the SRAMs' supply pins. The SRAMs block Metal2 and Metal4 over their whole area, and the global
router looks for a detour only inside a net's bounding box, which for such a net lies over the macros. The flow now
gives each load in another channel than its driver a buffer at that channel's east mouth (``split_channel_nets``),
after placement, after each repair and before global routing. A second call on the same database adds nothing.

G2 ran a first version of the step, which also counted a driver in the logic region as a channel. Every net from the
logic into one channel then got a buffer, and every later call buffered that buffer again::

    added 365 channel buffers      (placement, before repair)
    added 378 channel buffers      (placement, after repair)
    added 441 channel buffers      (clock tree stage, first call)
    added 443 channel buffers      (clock tree stage, after hold repair)
    added 444 channel buffers      (route stage)

The chains of mouth buffers crowded the channel mouths, and together with the dense register rows along the south edge
(configuration and calibration, capacity 20 with a usage of 21 or 22 on Metal3) they left the global route with an
overflow of 20 after 35 minutes of extra iterations. Antenna repair then stopped the stage::

    [INFO GRT-0015] Inserted 342 diodes.
    [INFO GRT-0009] rerouting 8312 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The fixed step counts only channels, skips clock nets (the tree's trunk nets carry no clock pin), and added 126 and 9
buffers at placement, 5 and 2 at the clock tree and none before global routing in C6 and G3. Global routing now also
keeps more Metal3 tracks (an adjustment of 0.35 for 0.5).

Root clock gates
----------------

The clock tree of G2, like P11's, put the root gates' clock pins 0.9 to 3.1 ns after the core_clk pin and the
registers 6.2 ns after it. The worst path ran from the core reset synchronizer through six levels of the reset's repair
tree into a gate's enable::

    6.170  clock network delay (propagated)
    7.077  u_clock_reset._4_/X (sg13g2_mux2_2)
    9.154  fanout25963/X (sg13g2_buf_4)          five fan-out buffers
    10.237 u_clock_reset.u_gate_buffer.u_cell/GATE
    -1.754 slack (VIOLATED)                      P11 after repair

C6 fixes the four root gates beside the core_clk pin before global placement, so that their enable logic is placed next
to them, and moves every other load of a net into that logic behind one buffer (2,014 loads of ``core_rst_sync_n``).

======  ==============================  ===========================  =========  ========  ===========
Run     Flow                            Worst path before repair     WNS ns     TNS ns    Hold ns
======  ==============================  ===========================  =========  ========  ===========
G2      root gates placed at the tree   gate enable, -4.25 ns        -1.95      -345      -0.47
C6      root gates fixed at placement   engine, -3.52 ns             -1.45      -307      -0.57
======  ==============================  ===========================  =========  ========  ===========

Figures are the clock tree stage's own, slow corner, placement parasitics. Hold repair reached +0.05 ns in both runs,
and the figure above is after the last legalization. That loss was not traced in this pass.

The same flow at placement (P12, the CI run of commit 90d29f1, ideal clocks) reads -2.02 ns WNS and -646 ns TNS, against
-1.49 ns for P11. Besides the engine (-2.02 ns), two units now miss at placement: the pixel input (-1.39 ns) and
calibration (-0.25 ns, not traced). The pixel-input path starts at a west pin, which stands at a channel's west end,
and reaches pixel-input logic that placement put in another channel, so it now runs the length of both channels
through a mouth buffer::

    3.800   input external delay
    4.206   input18826/X (sg13g2_buf_4)
    5.625   channel_buffer_130/X (sg13g2_buf_4)      1.419 ns
    6.287   wire28326/X (sg13g2_buf_8)
    8.749   u_pixel_input._634_/Y (sg13g2_nor4_2)
   -1.389   slack (VIOLATED), at u_pixel_input.copy_taken_reg/D

Before this pass the same net crossed the macro rows, which global routing could not do. The pixel-input logic should
be kept out of the channels, or each pin's first logic in its own channel.

Global route of G3
------------------

G3 continues C6. Global routing took one minute, against 35 in G2, with no overflow::

    Metal3          768698        409694           53.30%             0 /  0 /  0
    Total          2914195       1015341           34.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9589917 um

Antenna repair found 406 violations and cleared them in four rounds (264 jumpers and 367 diodes). On the global-route
estimate setup was -1.95 ns and hold -0.70 ns before hold repair. The hold repair that follows then stopped::

    [ERROR EST-0104] inconsistent parasitics state

since the diodes and jumpers left the estimated parasitics stale. The stage now estimates them again after the antenna
repair.

Detailed route of G3
--------------------

Detailed routing ran ten passes at ten threads in 34 minutes, with markers of 42,966, 11,284, 10,787, 477, 49, 33,
19, 18, 18, 4 and 4. The four that remain are one spot on Metal2 at the south edge, where a calibration net meets the
register-port clock's delay net::

    violation type: Short
        srcs: net:u_calibration._340_ net:delaynet_0_reg_clk
        bbox = (2501.1250, 80.4600) - (2501.1400, 81.1800) on Layer Metal2

The final stage's own checks found 39 nets (46 pins) over the antenna ratio after detailed routing, against none on
the global-route estimate. Its timing on its own extraction, at the slow corner, reads -1.73 ns setup, -447 ns TNS and
-0.89 ns hold. The design area is 4,071,598 um2 with the macros, 71% of the core.

Partial sign-off of G3 (G3a)
----------------------------

``signoff run --only slack,clocks,electrical,antenna,parasitics,routing`` on G3's final database and GDS:

===========  ======  ==================================================================================
Check        Result  Figure
===========  ======  ==================================================================================
parasitics   pass    every loaded net annotated (G1 had 32 nets without)
routing      open    2 Metal2 shorts at one spot, ``delaynet_0_reg_clk`` with ``u_calibration._340_``
antenna      open    39 nets, worst ratio 249 against 200
slack        open    setup -2.30 ns, 773 endpoints (``u_pixel_input.slot_valid_reg`` into calibration);
                     hold -0.67 ns slow, -0.39 ns fast; recovery -1.19 ns (core reset into config_regs)
clocks       open    port-register skew 1.65 ns at the slow corner against 0.5 ns
electrical   open    75 slew, 162 capacitance and 64 fanout misses at the slow corner
===========  ======  ==================================================================================

DRC of G1
---------

The kit's deck ran on G1's GDS in 40 minutes (2,384 s, four threads) and found six markers, all over the macro pair
where G1's crossing nets ran: two of M4.b, three of M5.b and one of M5.e, between x = 342 and 441 um and y = 358 and
650 um. Density was not checked.

Narrow revision
---------------

N1 placed ``narrow`` with the base settings. Global placement diverged at an overflow of 0.108 and fell back to a
snapshot at 0.25, and legalization then added 33% to the wire length::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter: 1768 overflow: 0.250 HPWL: 3811622567

N2 stopped global placement at an overflow of 0.12, before the divergence. It finished at 0.1197, but the clock tree
stage could not legalize 20 cells, configuration registers and clock buffers in one crowded spot (DPL-0036). Neither
setting is in the flow, and the ``narrow`` revision stays open.

ECO trial
---------

A script for hold and electrical repair on the routed database was tried on G1. Legalization after the repair moved
cells that had not changed, so 12,412 nets lost their wires, and detailed routing stopped on the congested guides of
G1 (DRT-0352). The script is not in the flow. Holding unchanged cells in place during legalization is the next step.

What was not run
----------------

The whole sign-off run was not made in this pass, on G2 or G3. G2 ended at global routing. On G3 only the timing,
antenna, parasitics and routing checks were run (G3a, below); DRC, LVS, power and IR drop, equivalence, crossings,
gate-level simulation and the views were not.
