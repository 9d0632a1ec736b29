Narrow floorplan
================

The ``narrow`` revision is the frozen base outline less an east strip of 184.80 um, so its die is 2661.60 x 2022.30
um and its starting utilization 56% (base 2846.40 x 2022.30 um, 50%). Both revisions are placed from the netlist of
the RTL freeze (95,014 cells, 1,740,944 um2 after scan replacement) under the same targets. The macros, their
channels and every south and west pin stand exactly where they stand in ``base``, and the east pins keep their y on
the new edge.

Runs N3 to N8 ran in the working tree of that time. The working tree then moved on to the next netlist, whose enable
flops beside the root gates the frozen netlist does not have, so N9 to N12, the base reference B and its clock tree
C9 ran on a copy of the flow at commit a9af003 with the changes of this record and the wire estimates scaled by
corner as in commit c71519c. Runs used ``make`` at four threads, apart from N9 and B, placed at two, and C9 and N11, which ran side by side
at two threads each. Timing is the flow's own at the slow corner in ``func``, with ideal clocks before the clock tree.

Where the strip lands
---------------------

N3 placed ``narrow`` with the base settings. With this tool and netlist global placement converged (iteration 2236,
overflow 0.0998), unlike N1, but the placer had to raise its target density to 0.87::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8700.

We read the density of the placed databases in 25 um bins, against the rows left by macros and hard blockages.

==================================  ==============  ==============
Figure                              B (``base``)    N3 (``narrow``)
==================================  ==============  ==============
Free row area                       3,481,552 um2   3,109,228 um2
Placer's utilization (GPL-0019)     73.76%          86.34%
Target density set by the placer    0.74            0.87
Logic region after placement        69.3%           80.8%
Channels after placement            2.3 to 5.5%     2.0 to 5.2%
Bins at 90% or more                 135             1,082
==================================  ==============  ==============

The four channels hold only the cells of single SRAMs (2,856 cells, mostly tie cells), 25,352 um2 in some 890,000
um2 of rows. The strip therefore comes out of the logic region alone, which loses about 15% of its rows, and the
extra 6% of utilization becomes 12 points of density there. The densest bins of N3 lie along the macro block's east
face, at the channel mouths, and in the pocket of rows beside the 512x32 macro.

Channel logic
-------------

The boxcar and the line buffer together are about 330,000 um2 after scan replacement, close to the 372,000 um2 of
rows that the logic region loses. Their data path is already split by term, with control copies for each term, and
seven of the nine terms have all six fields in one channel row. ``flow/floorplan.py`` now propagates the row of each SRAM forward from its read
data through ``u_line_buffer`` and ``u_boxcar``, and backward from its write data and mask pins. In ``narrow`` a cell
that only one row feeds, or a write register that feeds only one row, joins the channels' fence.

**N4.** Scan replacement rebuilds every flop outside any group, so only the gates stayed in the fence. The fence held
127,733 um2 and the placer's utilization fell only to 81.65%. The floorplan now keeps the fence's members on the block
by name, and placement restores them.

**N5.** With the flops restored the placer's utilization fell to 75.75%, but the global route overflowed on 13,962 edges,
8,590 of them over the macros and 5,372 in the channels::

    Total          2610734       1155613           44.26%            25 / 13 / 13962

Global placement had put 3,680 cells into another row's channel (2,537 of row 2 in the top channel), so their nets
crossed the macros. The placer also sets the fence's density from the whole core's fixed area, which gave it 0.89.

**N6.** Each channel was made a fence of its own for global placement. The placer counted the whole core's macros
against each channel and set a negative target density, and legalization failed::

    [INFO GPL-0019] Utilization:                    -3.558 %
    [ERROR DPL-0017] cannot place instance u_boxcar.gen_window\[3\].window_adder._143_.

**N7.** The one fence stays, and after global placement every cell outside its own row's channel moves to the same
place in that channel (4,343 cells). Channel buffers rose to 909 and 97, some 670 of them on tie cells that
stayed behind when their flop moved.

**N8.** Tie cells follow their single load into the fence. Channel buffers fell to 274 and 112 and the overflow to
195, but the boxcar's saturation check missed by 4.34 ns: its gates alternated between channels and the logic
region, with four channel buffers on one path.

**N9.** A gate now also takes the rows of every cell that it reaches before the next register, so logic that goes on
to meet another row's data stays in the logic region whole. This keeps the saturation check and the sums of terms 2
and 5 at the mouths. The overflow rose to 900, 540 of it vertical over the top macros, on the window sums of row 2
that run to the window FIFO in the pocket beside the 512x32 macro. The only way from that pocket to a lower channel is
across the macros.

**N10.** The pocket joins the channels' fence, and the move after global placement empties it. A hard blockage there
failed first, because the placer counts every blockage in the core against the fence's area::

    [ERROR GPL-0301] Utilization 122.786 % exceeds 100%.

The fence's utilization is now reported as 43.03%, and the placer keeps the requested density there. After
placement the logic region stands at 72.7% and the channels at 16.7 to 36.7%, with the pocket empty. The global route
overflows on 63 edges, 54 of them horizontal in the channel of row 2::

    Total          2612515        908157           34.76%             4 /  0 / 63

Layout of N10 (``runs/place_narrow.png``): channels in dark grey with the line-buffer and boxcar logic along the
macros' pin faces, the empty pocket beside the 512x32 macro at the top.

.. image:: place_narrow.png

===  ====================================  ===========  ==========  ===========  ========  =======  =========
Run  Channels hold                         Placer util  Channel     Legalized    Overflow  WNS ns   TNS ns
                                                        buffers     HPWL (m)
===  ====================================  ===========  ==========  ===========  ========  =======  =========
B    cells of single SRAMs (``base``)      73.76%       125 + 16    5.45         0         -3.80    -975
N3   cells of single SRAMs                 86.34%       121 + 8     5.29         0         -1.59    -542
N5   one-row cells, any channel            75.75%       505 + 203   6.72         13,962    -2.55    -796
N8   one-row cells, own row, ties          75.03%       274 + 112   5.95         195       -4.34    -972
N9   gates bounded by the next register    75.52%       199 + 74    5.82         900       -3.42    -853
N10  N9 and the pocket in the fence        78.16%       158 + 43    5.47         63        -2.44    -783
===  ====================================  ===========  ==========  ===========  ========  =======  =========

Channel buffers are those added after global placement and after repair. The worst paths of N10 are the engine
(-2.44 ns, -3.80 ns in B), the boxcar's saturation check (-2.02 ns, +0.20 ns for the boxcar in B) and the pixel input
(-1.56 ns, -1.69 ns in B).

Clock tree
----------

N11 ran the clock tree stage on N10, and C9 on the base placement B, at two threads each. Every cell legalized in both,
and ``check_placement`` passed. The tree's buffers in the channels joined the fence (866 cells in N11, 81 in C9), and
the legalization after the tree added 7% to the wire length in N11 and 3% in C9::

    legalized HPWL        6855423.8 u
    delta HPWL                    7 %

N12 ran the same stage on N3, the base settings, for comparison. Its placement had the better figures (no overflow,
-1.59 ns and -542 ns), but the legalization after the tree had to spread the buffers through a logic region at 0.87::

    legalized HPWL        7741314.1 u
    delta HPWL                   25 %

Setup repair took N12 to -1.73 ns and -562 ns. Hold repair then found no room for its buffers (two inserted, hold
left at -0.05 ns), and the last legalization failed on 74 cells, as in N2::

    [INFO DPL-0034] Detailed placement failed on the following 74 instances:
    [ERROR DPL-0036] Detailed placement failed.

They are 33 fanout buffers, 15 hold buffers, 8 scan port buffers, 14 configuration registers and 4 registers of the
parameter unit. So the base settings place, but the clock tree stage cannot finish on them, and N10 is the
``narrow`` floorplan.

=================================  ==============  ==============  ==============
Clock tree stage                   C9 (``base``)   N11             N12
=================================  ==============  ==============  ==============
Cells legalized                    all             all             all but 74
Wire length added by legalization  3%              7%              25%
Setup before repair (WNS / TNS)    -3.58 / -1,062  -3.38 / -1,017  -4.27 / -1,227
Failing setup endpoints            1,245           1,250           1,603
Setup after repair (WNS / TNS)     -1.90 / -319    -2.13 / -470    -1.73 / -562
Hold after the last legalization   -0.32           +0.04           -0.05
Hold buffers                       1,195           1,780           2
Setup skew of ``core_clk``         4.01            4.62            4.00
=================================  ==============  ==============  ==============

TNS before repair is the tool's start-point figure, and the skew runs from the root gates to the registers as
designed. The worst path of N11 after repair is the enable of the root gate of the line buffer and boxcar
(``u_gate_buffer``), whose launching registers now stand at the channel mouths, while C9's is the engine. The next
netlist registers every root-gate enable in a flop beside its gate, which removes this path.

The netlist of commit 01cf227
-----------------------------

N13 to N15 placed the netlist of commit 01cf227 (109,161 cells, 1,588,099 um2 before scan) in the ``narrow`` floorplan
of N10, with the flow of commit 784f35e, at six threads. Its scan-inserted area starts at 61.2% of the narrow free area
(54.63% in ``base``), and the placer raised the logic region's density to 0.87 (0.74 for N10)::

    [INFO GPL-0019] Utilization:                    86.680 %
    Automatically adjusting to uniform density 0.8700.

**N13** placed at -2.42 ns and -255 ns with 8 overflows in the placement estimate, but the legalization after the
clock tree failed on 131 cells::

    [ERROR DPL-0036] Detailed placement failed.

They stood between 2453 and 2634 um in x and 30 and 325 um in y, beside the root clock gates (x 2390 to 2420 um at the
south edge): configuration registers, parameter unit and pixel-input cells, the first buffers of the gated trees
and the tree's delay buffers. The ``core_clk`` pin keeps its base position, so in ``narrow`` the root stands about 270
um from the east edge, in the corner that holds the configuration registers, the parameter unit and the product
output. The 100 um bins there were filled to 97 to 99% after placement. In ``base`` the tree places 301 cells
(11,335 um2) within 300 um of the root.

**N14** added a partial blockage of 70% over that corner, 300 um west of the pin to the east edge and 300 um high.
The legalization in placement read it as a hard blockage and failed on more than 1,000 cells, so it was not a
placement at all.

**N15** removes the blockage after global placement, so that only the placer reads it. Placement gave -3.58 ns and
-365 ns with 180 overflows in the estimate. The tree's legalization now placed every cell, but it moved 2.06 m of
cells and added 35% to the wire length, setup was -8.05 ns before repair, and the last legalization, after 317 hold
buffers, failed on one configuration register::

    [INFO DPL-0035]  u_config_regs.coef\[66\]_reg
    [ERROR DPL-0036] Detailed placement failed.

**N16**, with the flow of commit b700b78, also removes the partial blockages of the channel mouths after global
placement, since legalization reads them as hard blockages and kept 100 um in front of each mouth empty. Placement
improved to -1.17 ns and -55 ns (783 overflows in the estimate), the tree stage legalized every cell (21% and then 13%
added to the wire length, 327 hold buffers) and ended at -2.05 ns setup and -0.05 ns hold. This is the first
``narrow`` tree stage on this netlist that completes. Global routing then overflowed on 132,628 edges. Of the 120,709
that its congestion report lists, 111,354 lie in the south-east quarter (x 2000 to 2660 um, y 0 to 800 um), on every
layer, and setup read -11.55 ns::

    Total          2603163       1480127           56.86%            76 / 72 / 132628

=====================================  ================  =================  ================  ================
Figure                                 N13               N14                N15               N16
=====================================  ================  =================  ================  ================
Root corner                            as N10            70% blockage       70%, removed      as N15, mouths
                                                                            after placement   open too
Placer's utilization, logic region     86.68%            88.77%             88.77%            88.77%
Placement WNS / TNS                    -2.42 / -255 ns   ..                 -3.58 / -365 ns   -1.17 / -55 ns
Overflow, placement estimate           8                 ..                 180               783
Tree legalization                      131 cells failed  ..                 all placed, +35%  all placed, +21%
Last legalization                      ..                ..                 1 cell failed     all placed, +13%
Global-route overflow                  ..                ..                 ..                132,628
=====================================  ================  =================  ================  ================

With this netlist the logic region of ``narrow`` is as full as the tree and hold repair allow, and its south-east
corner, where the configuration registers, the register port, the root clock gates, calibration's coefficient inputs
and the parameter unit meet beside the south pins, cannot be routed. The same corner holds most of the overflow of
``base`` (P15, 510 of 657). The next floorplan trial moves the register port's pins and the root toward the middle of
the south edge, within the span that both outlines share, or places the coefficient banks beside calibration.
Detailed routing and sign-off were not run on ``narrow``.

The root at the middle of the south edge
----------------------------------------

N17 and N18 ran in a working copy of commit b4b3a80 whose south pins stand every twelve Metal2 tracks (5.76 um), with
the ``core_clk`` pin at the middle of the logic region that both outlines share (x 2127 um, 2411 um before), the
register port's pins west of it and the status and scan pins east of it. Both placed the netlist of commit 01cf227
with ``make VARIANT=narrow`` at four threads.

**N17** also centred the root area blockage on the pin (x 1827 to 2427 um). Placement improved to -0.86 ns, but the
tree's legalization failed on six cells in the corner that the blockage no longer covered (x 2630 to 2641 um, y 230
to 250 um)::

    [INFO DPL-0035]  u_config_regs.thresholds\[32\]_reg
    [ERROR DPL-0036] Detailed placement failed.

The 25 um bins east of x 2400 um and below y 320 um held 89.9% of cells, 44,362 um2 of them configuration registers.

**N18** keeps the blockage from 300 um west of the pin to the east edge, as in N16, with the pins of N17. The tree
stage completed with -1.04 ns setup and no hold miss (142 hold buffers), and global routing overflowed on 24,646
edges, against 132,628 in N16::

    Total          2603457       1325495           50.91%            33 / 36 / 24646

The overflow moved north of the blockage: 19,033 of it lies between y 400 and 800 um east of x 2000 um, where the
cells that the blockage turned away settle. Setup at global route read -5.85 ns.

=====================================  ================  ================  ================
Figure                                 N16               N17               N18
=====================================  ================  ================  ================
``core_clk`` pin (x)                   2411 um           2127 um           2127 um
Root area blockage (x)                 2111 to 2658 um   1827 to 2427 um   1827 to 2658 um
Placer's utilization, logic region     88.77%            88.97%            89.89%
Placement WNS / TNS                    -1.17 / -55 ns    -0.86 / -109 ns   -0.69 / -94 ns
Tree legalization                      all placed        6 cells failed    all placed
Setup and hold after the tree          -2.05 / -0.05 ns  ..                -1.04 / 0.00 ns
Global-route overflow                  132,628           ..                24,646
=====================================  ================  ================  ================

Moving the root took most of N16's overflow away, but the logic region stays at 0.89 to 0.90 and the overflow goes
wherever the blockage sends the cells. The repository keeps the pins and blockage of N16, since the pins of N18 would
also move every south pin of ``base``, whose routed runs they were not tried on.

**N19** is ``make VARIANT=narrow route`` at commit d4eab3d, with N16's floorplan and the clock tree stage that takes
the delay buffers before the SRAM clock pins out (4 of them in ``narrow``). At four threads it placed at -0.68 ns
(-86 ns TNS), its tree stage ended at -2.51 ns setup and no hold miss (382 hold buffers), and global routing overflowed
on 20,674 edges, 6,192 of them in the 400 um square at x 2000 um on the south edge. The flow then refused detailed
routing::

    global route left 20674 overflows, over 2000: not routed

=====================================  ================  ================
Figure                                 N18               N19
=====================================  ================  ================
Floorplan                              N17's pins        N16's
Placement WNS / TNS                    -0.69 / -94 ns    -0.68 / -86 ns
Setup and hold after the tree          -1.04 / 0.00 ns   -2.51 / 0.00 ns
Global-route overflow                  24,646            20,674
=====================================  ================  ================

N13 to N19 are the attempts on this netlist, with three different floorplans of the south-east corner (the root area
blockage, the open mouths, the root at the middle of the south edge). ``narrow`` stays open with N19's figure. Its cause
is the netlist's size: 61.2% of the narrow free area, where the outline was frozen for 56%, leaves the logic region at
0.89, with no room for the clock tree and routing in the corner where the configuration registers, calibration and
the parameter unit meet the south pins.

Checks
------

``make check-floorplan`` passes on N10 against the base floorplan database (the narrow outline is the base outline less
184.80 um, south and west pins unchanged, 68 east pins in order at their y on the new edge). The check now fails a
``narrow`` database without that reference. ``tests/faults/floorplan_fault.py`` moves ``reg_addr[3]`` one track east
and ``prod_data[10]`` one track north in ``narrow``, and ``make check-floorplan-fault`` found both::

    FAIL pins against the base outline: prod_data[10] moved from Metal3 (2660.8, 931.88) to Metal3 (2660.8, 932.3);
      prod_valid moved from Metal3 (2660.8, 1113.32) to Metal3 (0.0, 1011.15); reg_addr[3] moved from Metal2
      (1703.42, 0.0) ...

Both checks also pass, and fail as expected, on the base placement B.

The base floorplan is unchanged. ``flow/floorplan.py`` of commit 0c47c11 and the present one, run on the frozen
netlist, write identical DEF (237,708 lines), and the database of the present one equals the old one byte for byte
when ``FROZEN_DIE`` and ``FROZEN_STRIP`` are unset. With them set, the outline code calls the floorplan once more and
the database differs in bytes only. B's placement repeats exactly (5,448,210.2 um legalized wire length in both of
its runs).

Not checked
-----------

* The 63 overflows of N10 in the channel of row 2 were not removed. Global routing, detailed routing and sign-off were
  not run on ``narrow``.
* The row correction moves cells after global placement without a further placement pass, and the channels hold
  clusters above 85% local density along the macros' pin faces.
* All of this is on the netlist of the RTL freeze. The netlist of commit 7137ece is 1,586,238 um2 before scan, so
  ``narrow`` will start near 61% with it, and these runs do not show that it places.
* Timing-driven placement stays off, as in ``base``.

Room in the channels
--------------------

N20 to N26 ran in working copies of commit fc076e2 on the netlist of G13 (RTL of 7e16313), which ``narrow`` starts at
61.4% against the 56% that its strip was sized for. Each is ``make VARIANT=narrow route`` at four threads. N20 keeps
the floorplan of N19. After placement its logic region holds 1,744,000 um2 of cells at 0.82, evenly, while the four
channels hold 284,000 um2 at 0.29 (the top channel, which serves one macro row, 0.18). After the tree the logic
region reads 0.90 to 1.0 in every 100 um bin, and global routing overflowed on 48,872 edges, most of them south of
y 600 um::

    Total          2604155       1362510           52.32%            46 / 50 / 48872

No spot is more crowded than the rest, so the trials moved logic into the channels instead. The settings and code of
N21 to N26 are not kept.

* **N21** let the dispatcher and the line buffer's and boxcar's cells fed from two rows join the fence with no row of
  their own. The logic region came down to 0.71, but the placer packed most of the dispatcher into one channel
  (up to 1.0 in its 100 um bins), and the tree stage's legalization failed (DPL-0017 on a clock buffer of
  ``u_sram_4``).
* **N22** gave each of those cells the row that most of its neighbours have, outward from the row cells, up to an
  even share per channel (104,000 um2 each). The dispatcher's logic was then spread over four channels: placement
  repair started at -20.56 ns and legalization failed (DPL-0017).
* **N23** put the whole dispatcher into the top channel, which has the most room, with the pocket beside the 512x32
  macro. Placement read -0.96 ns, but legalization spilled part of the dispatcher into the channel below, and after
  the tree the normalizing shift missed by 13.39 ns through ten channel buffers.
* **N24** gave the top channel and the pocket a fence of their own, and **N25** left them open to the logic region.
  In both, global placement counted every macro against the shrunken bounding box of the channels' fence, its
  overflow stayed at 3.03, and the fence's cells never moved (GPL-0307 in N24, DPL-0017 after it in N25).
* **N26** is N25 with a one-micron box of the fence over the top macro, which restores the bounding box. It placed
  at -0.93 ns with the logic region at 0.75 and the open channel filled to 0.7 to 0.9, and its tree stage ended at
  -2.13 ns with 429 hold buffers. Global routing overflowed on 68,784 edges, 80% of them in and beside the top
  channel, where the logic region's nets run west along the channel and back.

=====================================  ==============  ==============  ==============  ==============
Figure                                 N20             N21             N23             N26
=====================================  ==============  ==============  ==============  ==============
What moved into the channels           nothing         dispatcher,     dispatcher      the top channel
                                                       two-row cells   (top channel)   opened
Logic region after placement           0.82            0.71            0.74            0.75
Placement WNS / TNS                    -0.97 / -100    ..              -0.96 / -101    -0.93 / -125
After the tree                         -1.96 / -104    DPL-0017        -13.39 / -955   -2.13 / -85
Global-route overflow                  48,872          ..              ..              68,784
=====================================  ==============  ==============  ==============  ==============

A channel can take cells only where their nets stay in it, since its one exit to the logic region is a mouth of
144 um. The cells that qualify are already there, and a unit of the logic region brings its wiring along. With this
netlist ``narrow`` has no floorplan of this kind that routes; its overflow is bound by the netlist's area, 9.6% over
the cell area at which the strip was frozen. N20's figure stands as the best on this netlist. Detailed routing,
the closing stage and sign-off were not run on ``narrow``.

The tenth pass's placement and tree
-----------------------------------

N27 is ``make VARIANT=narrow`` at commit 90b8ff4 on G13's netlist, up to global routing: the floorplan of N20 with
routability-driven global placement and ``sg13g2_buf_4`` at the tree's leaves (the mouths stay partial in
``narrow``). The logic region stood at 0.80 after placement and 0.86 after the tree, and the tree stage ended at
-1.21 ns and -35.4 ns TNS (N20: -1.96 and -104). Global routing overflowed on 5,529 edges against N20's 48,872, and
5,383 of them lie in the south-east corner east of x 2,200 um and below y 700 um, where the configuration
registers and the parameter unit stand beside the root clock gates and the partial root area. The rest of the logic
region routes. Global-route setup read -3.91 ns (N20: -9.07). The flow still refuses detailed routing above 2,000
overflows, so ``narrow`` has no routed database from N27.

N28 took the root area's partial blockage out, on the reading that it squeezed the corner's cells together. It made
the corner far worse: 71,316 overflows, 63,791 of them in the same corner, and -10.11 ns at global route (after the
tree -1.47 ns). The root area keeps the corner routable, and the overflow left in N27 is the room that it still
lacks.

N29 kept the root area and capped it at 50% in place of 70%. The corner's overflow stayed where it was (5,103), but
the cells that left the root area raised the rest of the logic region past its room: 77,899 overflows in all, and
-2.32 ns after the tree. Together with N28 this puts N27's 70% at the balance between the corner and the rest of
the region. N27's 5,529 overflows stand as the best ``narrow`` figure on this netlist, still above the flow's limit
of 2,000 for detailed routing.
