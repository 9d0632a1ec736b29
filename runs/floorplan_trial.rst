Floorplan trial
===============

The floorplan follows the plan. The core is sized so that the scan-inserted cell area fills 50% of the rows that
macros and their 10 um halos leave, on a 1.4:1 outline. The 14 SRAMs stand in two columns of seven against the west,
north and south edges, three face-to-face pairs and one single macro per column, and four pin channels run east
through both columns. We placed it with ``make ci-flow-base`` in scratch build folders at 4 threads. Runs F1 to F3
used the two-engine netlist of that time (about 134,000 cells), and F4 and F5 the one-engine netlist of the first
synthesis record (88,850 cells).

Outline with one engine
-----------------------

==================================  ==========================  ==========================
Figure                              ``base``                    ``narrow``
==================================  ==========================  ==========================
Die                                 2835.36 x 2014.74 um        2651.52 x 2014.74 um
Core margin                         3.84 um (x), 3.78 um (y)    same
Scan-inserted cell area             1,718,779 um2               same
Free row area                       3,437,932 um2               3,068,932 um2
Utilization                         49.995%                     56.006%
Channel height (between macros)     161.95 um                   same
Strip given away                    none                        183.84 um
Cells fenced into the channels      1,938 (14,065 um2)          same
==================================  ==========================  ==========================

A core margin of one row and eight sites keeps every cell inside the die. With the core equal to the die, global
placement left cells across the east edge and global routing stopped (GRT-0028).

Cause and fix
-------------

**F1, channels open.** Partial blockages at 40% covered the channels, and the placer filled them with pixel-input
and calibration logic. The global route overflowed on 8,632 edges, 8,500 of them on Metal4, all vertical and all
inside the macro block::

    Metal4          934581        198170           21.20%             0 /  1 / 8500
    Total          3203916       1066480           33.29%             3 /  3 / 8632

The SRAMs obstruct Metal1 to Metal4, so neither vertical signal layer (Metal2, Metal4) crosses a macro. A net between
two channels must leave through the logic region, and with ten congestion iterations the router kept the overflow
instead of that detour. F1 also left 93 cells across
the halos, mostly the tie cells of the SRAMs' BIST inputs, which pull towards the macro pins.

**F2, line buffer fenced.** An exclusive region over the channels took the whole ``u_line_buffer``. The partial
blockages inside that region made the placer diverge (GPL-0305), so they moved to the channel mouths, 100 um deep in
the logic region. Overflow fell to 4,475, now on the line buffer's read-data reordering (``ordered_rows``), whose
multiplexers take fields from macros in different channel rows.

**F3 and F4, only the SRAMs' own cells fenced.** The region now takes a cell only when every SRAM pin it touches
belongs to one macro (F3 took any cell on a one-macro net and still fenced the multiplexers, 1,669 overflow). Global
placement then diverged at its default step (GPL-0307), and ``-max_phi_coef 1.03`` cured it. Legalization failed on
1,756 repair buffers (DPL-0036) that ``repair_design`` had put over the macros, where no row exists.

**F5.** Every cell over a macro, a halo or a channel after repair joins the fenced group, so that legalization moves
it into a channel. Hard blockages cover the halos and the rows under them are cut. The base outline routes globally
with no overflow, and ``scripts/check_floorplan.py`` passes on the base and narrow databases.

Two variants of F5 were tried and dropped. A buffer for each channel row on the nets that reach several rows, with
the fence widened to cells whose SRAMs share a row, raised overflow to 6,043, since the widened fence took the
read-data multiplexers again. Letting only repair buffers join the group failed legalization (DPL-0036) on netlist
cells that global placement had left over the channels.

================================  ============================  ============================
One-engine netlist                Whole line buffer fenced      F5
================================  ============================  ============================
Global-route overflow             25,196                        0
Routing usage                     54.19%                        34.77%
Setup WNS / TNS (func)            -16.17 / -25,375 ns           -13.86 / -20,552 ns
Failing setup endpoints           12,339                        11,649
Hold WNS (func, before repair)    -0.42 ns                      -0.43 ns
Setup WNS (shift)                 +15.50 ns                     +17.81 ns
Cells across a halo               1,087 moved out by script     0 after legalization
================================  ============================  ============================

Timing is at the slow corner with ideal clocks and estimated wires, after ``repair_design`` and without timing repair.
The worst setup slack by unit in F5::

    u_engine[0].u_rotation.angle_re_b[19]_reg/D     -13.86
    u_calibration.product_ri[31]_reg/D               -5.58
    u_coherency.coh_terms[130]_reg/D                 -5.36
    u_boxcar.column_sum[16]_reg/D                    -4.99
    u_parameter_unit.u_multiplier.factor_b[15]_reg/D -3.86
    u_line_buffer.lb_rows[410]_reg/SCE               -3.68

These are logic depth and the scan enable, not the floorplan. The ``SCE`` endpoints are ``scan_en`` in ``func``, a net
of about 10,400 pins that has half the core period after its input delay.

Layout of F5 (``runs/floorplan_base.png``): channels in dark grey at the west, capped mouths as the black squares at
their east ends, pixel pins in green at the channel mouths, product pins east, south pins in red.

.. image:: floorplan_base.png

Findings for the plan
---------------------

* With this RTL few cells touch a single SRAM. Write data goes to both macros of a term and read data is multiplexed
  across them, so the fence holds almost only tie cells (5% of the channel rows), while the logic region is placed at
  74% density. The channels are as tall as they are (162 um against the plan's 55) only because the core grows with
  the cell area at a fixed stack and aspect ratio.
* The ``narrow`` outline overflows on 642 edges, all vertical over the macros. They are the SRAM address nets, whose
  fan-out buffers from ``repair_design`` drive macros in more than one channel row. A buffer tree for these nets that
  keeps to one row, built before repair, is the next thing to try.
* Timing-driven global placement is off. It stopped with RSZ-2008 inside its own repair on this netlist.

Power grid inputs
-----------------

The strap pitches are still the starting values (TopMetal1 3.0 um wide at 75.6 um, Metal5 over the SRAMs 2.0 um at
30 um, Metal1 rails 0.44 um). Their derivation from the 3% static drop per rail will take:

* the supply of 1.20 V typical, which gives 36 mV per rail
* the block power at full-load activity from the sustained workload, not measured yet
* the outline above, with the TopMetal1 straps fed along their length as the block's pins
* sheet resistance from the PDK's technology LEF (Metal1 0.135, Metal2 to Metal5 0.103 and TopMetal1 0.021 ohm per
  square), with 20 ohm per via cut and 4 ohm per TopVia1 cut
* current-density limits from the same LEF (Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um, 0.4 mA per
  via cut and 1.4 mA per TopVia1 cut)
* rows of 3.78 um, with each Metal1 rail shared by two rows

Not checked
-----------

Detailed routing, the clock tree and timing repair were not run, and ``signoff run --early`` was not run on these
databases. Runs F1 to F3 used a netlist that changed between runs, so only F4 and F5 compare directly.
