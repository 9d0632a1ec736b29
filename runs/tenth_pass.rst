Tenth pass
==========

This pass goes after the cause of G13s's routing markers at the mouth of the third channel, which lay in placement
and in the size of the clock tree, and takes the changes through a whole build and sign-off run (G15, G15s). Timing is
the flow's at the slow corner unless a line says sign-off's.

Where the mouth's cells came from
---------------------------------

We read G13's databases in bins of 20 um by five rows, over the logic region east of the macros:

* After placement, 524 of 6,572 bins were filled to 0.9 or more, 341 of them to 0.95, most along the west edge of
  the logic region. The rows around each mouth's partial blockage were full, the blockage itself empty.
* Global placement read the mouth blockages as partial (40%) and put cells there, and legalization in ``base`` reads
  them as hard and pushed those cells out to the nearest free sites, the mouths' edges.
* After the tree, 2,018 bins were at 0.9 or more and the logic region's mean rose from 0.70 to 0.77. The tree held
  3,308 ``sg13g2_buf_16`` (150,051 um2), 1,179 dummy loads (16,838 um2) and 368 delay buffers (16,692 um2): the
  tree builder had taken the root buffer for every leaf and every wire segment (``Sink buffer is sg13g2_buf_16``).
  The clock buffers were also the largest part of G13s's idle power (5.82 of 10.26 mW).

Trials
------

All six start from G13's netlist at four threads and stop after global routing:

* T1 makes the mouth blockages hard from the floorplan on, in the revisions whose partial blockages last through
  legalization (``base``).
* T2 is T1 with global placement run to an overflow of 0.05 in place of 0.1.
* T3 is T1 with routability-driven global placement.
* T4 builds the tree on T1's placement with ``-sink_clustering_buffer sg13g2_buf_4``: its 1,391 leaves take
  ``sg13g2_buf_4``, the levels above them 1,002 ``sg13g2_buf_16`` and 750 ``sg13g2_buf_8``, and the 124 roots
  ``sg13g2_buf_16``. T5 also gives the tree builder only ``sg13g2_buf_4`` and ``sg13g2_buf_8``, which changed its
  characterization buffer to ``sg13g2_buf_8`` but gave the same tree, buffer for buffer.
* T6 builds T4's tree on T3's placement. Its 1,432 leaves take ``sg13g2_buf_4``, but all 1,654 buffers of the levels
  above them ``sg13g2_buf_16``.

=================================  ========  ========  ========  ========  ========  ========  ========
Figure                             G13       T1        T2        T3        T4        T5        T6
=================================  ========  ========  ========  ========  ========  ========  ========
Bins at 0.9 or more, placed        524       388       366       429       388       388       429
Bins at 0.9 or more, after tree    2,018     1,958     1,890     1,908     1,497     1,510     1,543
Clock buffers, um2                 150,051   148,463   148,236   145,923   89,229    89,229    101,753
Setup after the tree, ns           -1.30     -1.23     -1.33     -0.98     -1.34     -1.34     -0.99
TNS after the tree, ns             -42.4     -68.8     -72.5     -36.3     -71.2     -70.6     -39.6
Latency to the root gates, ns      ..        6.27      5.72      5.83      6.87      6.87      5.85
Global-route overflow              212       27        82        0         27        28        179
Setup at global route, ns          -2.19     -1.98     -2.19     -1.93     -2.09     -2.09     -1.89
=================================  ========  ========  ========  ========  ========  ========  ========

The bin counts exclude the hard mouths from T1 on (6,417 bins). The latency is the tree's at the slow corner up to the
root gates' enable registers, from the tree stage's skew report. T6's overflow is 160 Metal1 overflows along one
channel at y 900 um, single long nets of the channel logic, and 19 elsewhere; it was let through to detailed routing,
which does not use the global route's layer for those nets. T2's lower overflow target bought few bins for 0.1 ns,
and T5's buffer list changed nothing, so neither went into the flow. Commit 90b8ff4 holds T1, T3 and T4 as settings
(``PLACE_ROUTABILITY``, ``CTS_OPTIONS``) and the mouths' change in the floorplan.

G15 and G15s
------------

G15 is ``make`` at commit 90b8ff4, taken on from T6's global route (the same commit, so the stages before it are
unchanged): detailed routing at ten threads and the closing stage. G15s is the whole ``make signoff
SIGNOFF_VARIANTS=base SIGNOFF_FLAGS=--record`` on it.

* Detailed routing ended its ten iterations with no marker (42,062 after the first, 394 after the fourth, 7 after
  the ninth), in 41 minutes. G13's ended at 54, 50 of them at the third mouth.
* Before the closing stage the extracted routed database read -1.18 ns and -44.4 ns TNS, hold -0.63 ns (G13: -2.82
  ns). The closing stage sized 147 cells and swapped 198 pins for setup, inserted 19 repair and 574 hold buffers,
  and routed 1,002 changed cells on 1,895 nets again. Each of its three detailed routes ended without a marker, and
  its antenna rounds took the nets over the ratio from 499 to 31 to none (948 and 92 diodes). It took 44 minutes,
  against G13's 2 h 7 min.

G15s's verdict was SIGNOFF FAIL, but for a reason of bookkeeping in four of its checks: routing, antenna, DRC and LVS
passed every item of their own and failed only the rule that a pending row must still fail (``nothing fails under
the pending row klodzko:routing: remove the row``). The rows came from G13s and are taken out with this record::

    FAIL  routing      6 of 7 items passed, 722 s
            fail pending/*: nothing fails under the pending row klodzko:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2345 s
            fail pending/*: nothing fails under the pending row klodzko:drc: remove the row
    OPEN  slack        29 of 36 items passed, 221 s
            fail setup/func/slow_1p08V_125C: -1.0443 ns (at least 0), u_engine[0].u_rotation.phase_iteration[16]_reg/Q
              to u_engine[0].u_rotation.phase_turn[1]_reg/D; 217 of 26417 endpoints miss, by 54.23 ns in all
    SIGNOFF FAIL klodzko-base (not signed off): 22 passed; failed: routing, antenna, drc, lvs; open: slack, clocks,
      electrical

=============================  ==============================  ==============================
Figure (sign-off)              G13s                            G15s
=============================  ==============================  ==============================
Setup, slow                    -2.76 ns, 230 ends, -183 ns     -1.04 ns, 217 ends, -54.2 ns
Hold, slow                     -0.009 ns (an SRAM input)       -0.150 ns at 23 ends
Hold, fast                     -0.179 ns at 6 ends             -0.131 ns at 1 end
Antenna nets over the ratio    2 (worst 240)                   none
Slew / capacitance, slow       16 / 47 pins                    53 / 65 pins
Clock slew, typical            281 ps at 67 pins               230 ps at 39 pins
Port register skew, slow       0.461 ns (limit 0.5)            0.631 ns, 129 of 352 over
Power, workload                60.79 mW                        55.03 mW
Cell area                      2,259,390 um2                   2,205,900 um2
Routing, LVS, DRC              fail (229 markers)              pass
=============================  ==============================  ==============================

The capture registers in the channels no longer lead the setup report. The worst paths are now the rotation
engine's loop (``phase_iteration`` into ``phase_turn``, -1.04 ns, and ``angle_iteration`` into ``angle_turn``,
-0.57 ns), where the capturing register is clocked 0.6 ns before the launching one, then the ``prod_ready`` input's
budget into the product output (-0.71 ns) and the boxcar's sums into the dispatcher's shift (-0.55 ns).

The slow-corner hold misses are all SRAM mask and data inputs, and the report shows why: ``u_line_buffer.u_sram_5``
is clocked at 5.41 ns through 15 delay buffers, 1.22 ns after its write register ``write_copy[21]`` (4.19 ns). The
clock tree stage takes such chains out when they lead only to SRAM clock pins. Under ``sg13g2_buf_4`` leaves the tree
builder hangs inverters on leaves as dummy loads, which that check counted as real loads, so 31 delay buffers stayed
(G15's tree stage took out 28). Commit 3b0557b counts any cell with one input and one output as a buffer there; on
G15's tree it finds the 31. The fast-corner miss is a scan path (``stored_fields[268]`` into the scan input of
``stored_fields[256]``).

The own checks on G15's final database: scan shift passes (8 chains, 12,210 flops) and its faulty input fails as
expected, and so does the four-state reset simulation. The idle-power check passes for the first time::

    PASS idle_power: idle 8.355 mW is 14.0% of workload 59.531 mW (standard cells, typical corner, 6_final.odb less
      149955 fill cells, 6_final.typ.spef, propagated clocks, limit 15%)

=====================  ==============  ==============
Power by window        G13s            G15
=====================  ==============  ==============
Workload, all cells    65.67 mW        59.53 mW
Workload, clock        22.15 mW        16.14 mW
Idle, all cells        10.26 mW        8.36 mW
Idle, clock            7.53 mW         5.65 mW
Idle share             15.6%           14.0%
=====================  ==============  ==============

The smaller leaves took 6.0 mW off the clock network in the workload and 1.9 mW at idle.

The idle-power check's faulty input fails as expected (261.5%), and the floorplan check passes (eight chains, seven
of 1,733 core flops and one of 79) and finds every listed fault. ``make signoff`` exits with an error, from the
sign-off run's verdict.

G16 and G16s
------------

G16 is ``make`` at commit 3b0557b from G15's placement (T3's), the tree stage and everything after it built again
with the corrected check for delay chains; G16s is the whole ``make signoff SIGNOFF_VARIANTS=base
SIGNOFF_FLAGS=--record`` on it, in a working copy of commit b4dec43, which differs from 3b0557b only in records and
the pending list.

* The tree stage took out 59 delay buffers before the SRAM clock pins (G15: 28) and ended at -0.99 ns, -41.3 ns TNS,
  with hold met on the flow's view and 672 hold buffers (G15: 1,273 after routing).
* Global routing left 175 overflows, detailed routing none after nine iterations, in 25 minutes.
* Before the closing stage the extracted database read -1.13 ns, -37.7 ns TNS and hold -0.33 ns. The closing stage
  sized 124 cells, swapped 186 pins, inserted 28 repair and 524 hold buffers, routed 917 changed cells on 1,725 nets
  again, and repaired antennas in two rounds (453 and 33 nets over the ratio, 868 and 76 diodes), after which its
  last check found one net. Every detailed route ended without a marker. It took 37 minutes.

=============================  ==============================  ==============================
Figure (sign-off)              G15s                            G16s
=============================  ==============================  ==============================
Setup, slow                    -1.04 ns, 217 ends, -54.2 ns    -0.85 ns, 149 ends, -46.1 ns
Hold, all corners              -0.150 ns slow (23), fast (1)   met (worst +0.031 ns, fast)
Antenna nets over the ratio    none                            1 (ratio 326)
Slew / capacitance, slow       53 / 65 pins                    25 / 61 pins
Clock slew, typical            230 ps at 39 pins               234 ps at 30 pins
Port register skew, slow       0.631 ns                        0.611 ns
Power, workload                55.03 mW                        54.96 mW
Routing, DRC, LVS              pass                            pass
=============================  ==============================  ==============================

Its verdict::

    PASS  drc          3 of 3 items passed, 2877 s
    FAIL  antenna      0 of 1 items passed, 102 s
            fail nets: 1 nets break an antenna rule: u_boxcar.sums[105] on Metal3 at hold31029/A (ratio 325.88, at most
              200.00)
    SIGNOFF FAIL klodzko-base (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical

Hold passes at every corner and in both modes, so the SRAM misses of G15s were the delay chains alone. The one
antenna net is ``u_boxcar.sums[105]`` on Metal3 at a hold buffer's input (``hold31029/A``, ratio 325.9 against
200), the net that the closing stage's last check reported; the stage stops after ``ECO_ANTENNA_ROUNDS`` (two)
repair rounds.

Setup now misses in four classes: the ``prod_ready`` input into the product output's data registers (-0.85 ns, 64
endpoints), the rotation engine's phase loop (-0.79 ns) and angle loop (-0.33 ns), and the boxcar's sums into the
dispatcher's shift (-0.45 ns, 40 endpoints). On the ``prod_ready`` path two hold buffers of the delay-gate kind
(``hold31018``, ``hold30084``) add 1.49 ns at the slow corner; without them it would meet by about 0.6 ns. Hold
repair put them there against the input's minimum budget, and sign-off's hold at those registers was not read for
this record.

The own checks on G16's final database all pass, and each faulty input fails as expected: scan shift (8 chains,
12,210 flops), the four-state reset simulation, the floorplan check, and idle power::

    PASS idle_power: idle 8.323 mW is 14.0% of workload 59.469 mW (standard cells, typical corner, 6_final.odb less
      150465 fill cells, 6_final.typ.spef, propagated clocks, limit 15%)
