Thirteenth pass
===============

This pass takes the three misses that E21s left open, the one scan input's hold, the one SRAM output's capacitance
and the phase loop's setup, and finds why the closing stage read the first two differently from sign-off. All runs
start from G19's routed database, so that synthesis, placement, the tree and routing are G19's, and only the closing
stage and the final stage run again. Timing is the flow's at the slow corner unless a line says sign-off's.

Causes
------

**Hold at the scan input.** E21's closing stage read ``scan_in[4]`` into ``u_boxcar.sums[2]/SCD`` at +0.097 ns, left
it under its 0.1 ns margin (RSZ-0064), and sign-off read -0.120 ns. Hold repair sizes and buffers along the path,
and the path is a port buffer and a long wire, so it found no move.

**The SRAM output.** ``u_line_buffer.u_sram_2.u_macro/A_DOUT[49]`` drives one ``sg13g2_and2_1`` 231 um away. Before
the repair, the closing stage's own timing on the extraction read the net at 67.9 fF against 64 fF. Its
``repair_design`` buffers a net from its own wire model along the Steiner tree, which put this net well under the
limit even with a 40% margin, so it did not act. Every SRAM output has more than 9.7 ns of setup slack, so a buffer
costs nothing there. Four outputs were over 50 fF on E22's final database::

    67.9 fF u_line_buffer.u_sram_2.u_macro/A_DOUT[49] setup 10.201
    62.1 fF u_line_buffer.u_sram_11.u_macro/A_DOUT[62] setup 9.848
    59.3 fF u_line_buffer.u_sram_0.u_macro/A_DOUT[4] setup 10.884
    52.9 fF u_line_buffer.u_sram_13.u_macro/A_DOUT[14] setup 10.276

**The flow's Liberty.** On E22's final database the flow read the phase loop's worst path at -0.814 ns and sign-off
at -0.501 ns. Loading sign-off's extraction into the flow changed nothing (-0.811 ns). The difference is the
standard-cell Liberty: the flow read the kit's own (revision 0.1.4), and sign-off reads the flow platform's copy of
the kit (revision 0.1.3). With 0.1.3 the flow read that path at -0.5006 ns, exactly as sign-off did. The 512x64
SRAM view that sign-off reads equals the kit's, and there is no platform copy of the 512x32 one. Every stage after
synthesis was therefore about 3.5% pessimistic on the data paths at the slow corner.

**Port hold in the closing stage.** The port budgets count from the register nearest the mean clock arrival, which
is chosen when the constraints are read. The closing stage read them before its trim, which moves the arrivals. On
E24 its hold repair read the ``scan_in[4]`` path above its 0.1 ns margin, while a session on E24's final database,
reading the constraints afresh, read it at -0.161 ns (sign-off -0.120 ns). The same stale choice explains the 0.13 ns
between the flow's and sign-off's port hold noted in the twelfth pass.

**The phase loop.** The worst path runs through 24 cells from ``phase_iteration`` to ``phase_turn`` (8.05 ns of data
path at the slow corner, with 0.46 ns of setup time at a D pin whose ``sg13g2_a21oi_2`` drives six loads). Sizing
every ``sg13g2_sdfrbpq_1`` that starts a failing path to ``sg13g2_sdfrbpq_2`` (12 registers) moved sign-off's
figure on E22's final database from -0.501 to -0.467 ns only, so the launching registers' drive is not what limits
it.

Changes
-------

* The closing stage gives every endpoint that hold repair leaves under its margin, where setup has at least
  ``HOLD_PAD_SETUP`` (1.0 ns) to spare, a ``sg13g2_dlygate4sd3_1`` of its own ahead of the pin, placed at the
  endpoint (``pad_hold_endpoints``, commit 1315b71).
* After its ``repair_design``, the closing stage buffers every macro output whose extracted load at the slow corner
  is over ``MACRO_OUTPUT_LOAD`` (0.048 pF, three quarters of the SRAM output's limit) with a ``sg13g2_buf_4`` at the
  standard cell nearest the point a third of the way to its loads (``buffer_macro_outputs``, commit 4df3181).
  Ahead of ``repair_design``, ``insert_buffer`` stopped in the legalizer with a floating-point exception
  (``pointOffMacro``), at a point beside the macro and at a standard cell's origin alike, as in E17.
* Timing after synthesis reads the platform's standard-cell Liberty, and the closing and final stages sign the
  Liberty lists (commit 26d007d). Synthesis keeps the kit's, so that the frozen netlist stays as it is, and the
  stages before the closing stage do not sign them yet.
* The closing stage reads the constraints again after its electrical repair, ahead of setup and hold repair, and
  runs up to eight antenna rounds (commit 366955e).

Runs
----

**E22** is the closing stage with the hold pads on G19's routed database (``make VARIANT=base THREADS=8 views`` in a
working copy of commit 0f990b1 with the change, later commit 1315b71, in a copy of G19's build). Hold repair ended
at +0.097 ns as before, and the stage put one delay cell ahead of ``u_boxcar.sums[2]/SCD``. **E22q** ran sign-off's
slack, clocks, electrical, antenna and routing classes alone on its final database, and **E22s** is the whole
recorded run at commit 1315b71 (``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record THREADS=8``). It ended
SIGNOFF OPEN with 27 checks passed and slack and electrical open: hold met at +0.023 ns, setup -0.501 ns at 23
endpoints, and the SRAM output still at 67.6 fF.

**E23** adds the SRAM output buffers (commit 4df3181). E23 to E26 each ran ``make VARIANT=base THREADS=8 final`` and
then ``make VARIANT=base THREADS=4 views`` in a working copy of their commit (E26's change uncommitted), in a copy of
E22's build. After ``repair_design`` two outputs were still over
0.048 pF, ``u_sram_11`` ``A_DOUT[62]`` (61.4 fF) and ``u_sram_2`` ``A_DOUT[49]`` (67.9 fF), and each got its buffer;
``repair_design`` itself had mended the other two above. Four antenna rounds went from 407 to 24, 4 and no net.
**E23s**, the whole recorded run in the same working copy, ended SIGNOFF OPEN with 28 checks passed and slack alone
open: electrical passes, hold is met (+0.023 ns) and setup misses by 0.480 ns at 21 endpoints, all in the rotation
engine. The own checks pass.

**E24** adds the platform's Liberty (commit 26d007d). The closing stage now read the loop at -0.53 ns after its setup
repair in place of -0.79 ns, sized 34 cells up in place of 180, and its hold repair started from 521 endpoints under
the margin in place of 1,084. It padded one endpoint in the dispatcher (+0.031 ns) and none at the scan input, and
its five antenna rounds went from 392 to 27, 4, 2 and 1 net. **E24q** ran the same classes alone::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: clknet_2_0__leaf_clk_buffer_regs on Metal2 at u_boxcar.enter_copy[0]_reg/CLK (ratio 230.09, at most 200.00)
    OPEN  slack        31 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.45688 ns (at least 0), u_engine[0].u_rotation.phase_iteration[17]_reg/Q to u_engine[0].u_rotation.phase_turn[5]_reg/D; 39 of 26418 endpoints miss, by 6.308 ns in all
            fail hold/func/fast_1p32V_m40C: -0.11962 ns (at least 0), scan_in[4] to u_boxcar.sums[2]_reg/SCD; 1 of 25757 endpoints miss

So the stage's view of the scan input path was now 0.2 ns better than sign-off's with no Liberty difference left,
which led to the stale reference register above. E22's and E23's pads had reached that endpoint only because the
kit's Liberty made the whole view pessimistic.

**E25** reads the constraints again before setup and hold repair and allows eight antenna rounds (commit 366955e).
Hold repair now started from 606 endpoints, inserted 40 buffers and ended at +0.100 ns with no endpoint under the
margin, so no pad was needed, and three antenna rounds went from 404 to 25 and no net. **E25q**::

    PASS  antenna      1 of 1 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.51024 ns (at least 0), u_engine[0].u_rotation.phase_iteration[17]_reg/Q to u_engine[0].u_rotation.phase_turn[5]_reg/D; 48 of 26418 endpoints miss, by 7.292 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

Electrical passes too (its class failed only on the pending row that E25q was given). Of the 48 endpoints, 44 are
in the rotation engine's phase and angle loops and four in the dispatcher's shift (-0.070 ns). With a true view, the
stage's setup repair at a margin of 0.05 ns sized far fewer cells than on E23's pessimistic one.

**E25s** is the whole recorded run on E25 at commit 366955e. It ended SIGNOFF OPEN with 28 checks passed and slack
alone open, on E25q's figures: setup -0.510 ns at 48 endpoints (-7.29 ns TNS), hold met (+0.028 ns), no electrical
or antenna miss, port register skew 0.288 ns and clock slew 139 ps. Power on the workload is 55.72 mW, IR drop
0.057%, the cell area 2,226,150 um2. The own checks on E25's final database pass, and each faulty input fails as
expected: scan shift (8 chains, 12,210 flops), the four-state reset simulation (7 control outputs known after
release), idle power (8.29 mW, 14.1% of the workload's 58.71 mW, now on the platform's typical Liberty; E21 13.9%)
and the floorplan check.

**E26** was the closing stage of E25 with a setup margin of 0.3 ns for its sizing, the size of the pessimism that
had made E23's stage size more cells. It sized 145 cells up in place of 33, and **E26q** read setup at -0.553 ns at
23 endpoints (-7.22 ns TNS), the angle loop now worst (``angle_iteration[33]`` into ``angle_turn[4]``), every other
class of E25q unchanged (hold +0.014 ns). The margin is not kept.

=============================  ==========================  ==========================  ==========================  ==========================
Figure (sign-off)              E21s                        E22s                        E23s                        E25s
=============================  ==========================  ==========================  ==========================  ==========================
Verdict                        OPEN: slack, electrical     OPEN: slack, electrical     OPEN: slack                 OPEN: slack
Setup, slow                    -0.457 ns, 21 ends          -0.501 ns, 23 ends          -0.480 ns, 21 ends          -0.510 ns, 48 ends
Setup TNS                      -5.53 ns                    -5.64 ns                    -5.91 ns                    -7.29 ns
Hold                           -0.120 ns (fast)            +0.023 ns                   +0.023 ns                   +0.028 ns
SRAM output A_DOUT[49]         67.6 fF (over 64)           67.6 fF (over 64)           under the limit             under the limit
Port register skew, slow       0.360 ns                    0.359 ns                    0.365 ns                    0.288 ns
Clock slew, typical            126 ps                      137 ps                      136 ps                      139 ps
Cell area                      2,232,456 um2               2,232,580 um2               2,232,810 um2               2,226,150 um2
Power, workload                55.76 mW                    55.77 mW                    55.76 mW                    55.72 mW
=============================  ==========================  ==========================  ==========================  ==========================

What is open
------------

Setup alone. The closing stages of this pass moved the worst figure between -0.457 and -0.553 ns, in both
directions, and every miss but four dispatcher endpoints of E25 lies in the rotation engine's loops, whose data path
is 24 cells of the arithmetic. Sizing in the closing stage, on a pessimistic view (E23), on the true one (E25) or
with a margin (E26), and sizing the launching registers (the probe above) do not reach it. With the attempts of
the earlier passes (the redundant arithmetic, the staged configuration read, the dispatcher's shift at arrival,
capture registers at the mouths, the placement and tree of two commits, buffering and cloning in the tree stage, the
removal of rebuffer chains and the sizing of placement buffers) the setup target stands as missed after three
different attempts, with its best figure, -0.457 ns at 21 endpoints (E21s). What limits it is the loop's logic depth
at 120 MHz with the tree's 5% derate, and the next step would be an RTL change in the loop's direction logic.

E23's first start reran synthesis, since the netlist's rule depends on the date of ``flow/cell_table.py`` and the
fresh working copy was newer than the copied build. The new netlist's internal net names differed from G13's, as
those of two syntheses have before; the run was stopped in the floorplan stage and the build restored from E22's.

G20
---

**G20** is ``make signoff SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
ae69c62, so every stage was made anew on the platform's Liberty. Its synthesized netlist differs from G13's (73,807 lines of
``diff``, the first of them internal net names). Global routing left 135 overflows (G19: 48), detailed routing 202 markers (G19: none), and the closing
stage's last detailed route 760 markers, with its antenna rounds ending at no net (399, 30, 3, 0). Before the
closing stage the flow read -0.72 ns and -15.0 ns TNS, against -0.88 and -24.7 ns for G19's routed database on the
same Liberty. The sign-off run was still running when this record was written; its classes up to slack read
electrical, antenna and equivalence passing and setup at -0.882 ns at 194 endpoints (-51.05 ns TNS), the worst in
``u_config_regs`` (``request_settled`` into ``cfg_rdata[2]``), then the rotation engine's angle loop (57 endpoints
into ``angle_final_x``), the dispatcher's shift (43) and the product output (30). So a whole run on this flow does
not yet reach E25's result, and the routing markers of its closing stage are not explained.

Not checked: the stages before the closing stage were timed with the kit's Liberty in G19 and still do not sign
their Liberty lists, so a change of them does not rerun those stages; E22s and E23s ran their own checks on the
kit's typical Liberty and E25s on the platform's.
