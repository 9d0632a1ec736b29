Engine-alone synthesis at the slow corner
=========================================

We synthesized ``rotation_engine`` on its own with Yosys for sg13g2 and timed it with OpenSTA at the slow corner
(sg13g2_stdcell_slow_1p08V_125C) to settle the loop structure before the block flow exists. This record gives the
commands, the figures of every run that changed the design, and what still limits it.

What was run
------------

Synthesis, from the repository root::

    yosys -p "read_slang rtl/engine_adder.sv rtl/engine_sum.sv rtl/engine_scale.sv rtl/engine_cordic.sv \
                 rtl/rotation_engine.sv --top rotation_engine
              chformal -remove
              synth -top rotation_engine -flatten
              dfflibmap -liberty $LIB
              abc -D 8000 -liberty $LIB              # plain
              abc -D 8000 -constr abc.constr -liberty $LIB   # with a driver and load for ABC
              opt_clean
              stat -liberty $LIB"

with ``abc.constr`` holding ``set_driving_cell sg13g2_buf_4`` and ``set_load 0.01``. ``chformal -remove`` is needed
because the slot assertion otherwise reaches the netlist as a behavioural block that OpenSTA cannot read.

Timing: one clock of 8.33 ns on ``clk``, setup uncertainty 0.25 ns, ``set_timing_derate -late 1.05`` and ``-early
0.95``, inputs driven by sg13g2_buf_4 with zero input delay, outputs loaded with 10 fF and zero output delay. Each netlist
was also timed after OpenROAD ``repair_design`` and ``repair_timing -setup`` on the unplaced netlist (no wires), to
separate the logic from the buffering that ABC leaves.

Step rate
---------

Before the full engine existed we timed one CORDIC station (one vectoring lane and four rotation pairs, 30-bit T words)
between registers.

=========================================================  ===========
Station variant                                            Worst slack
=========================================================  ===========
4 steps a cycle, Yosys adders, default ABC script          -22.51 ns
3 steps a cycle, same                                      -16.61 ns
3 steps, hand-written carry-save and Kogge-Stone adders    -10.39 ns
4 steps, same                                              -14.80 ns
3 steps, ABC script without dc2, fraig and scorr           -3.23 ns
=========================================================  ===========

The last row is the first with the adders intact. Its path is 11.1 ns for three steps, about 2.7 ns a step, with
1.2 ns of select fanout in front. Four steps a cycle cannot close at this corner, and three cannot either once register
overhead and the derate are added. Redundant arithmetic does not help the vectoring lane, whose direction needs the
exact sign of ``y`` in each step. We moved to two steps a cycle, ten phase and fourteen angle double steps, and kept
the rotation residuals, which the precision study in the rotation engine note shows to be as accurate as the planned
16 + 16 steps for ``V`` and more accurate for the eigenvalues.

Full engine
-----------

All runs use two steps a cycle and the ``-constr`` option, except where marked.

====  ==============================================================  ======  ==========  ============
Run   Change                                                          Cells   WNS         WNS repaired
====  ==============================================================  ======  ==========  ============
1     first full engine, default ABC script                           35,252  -4.94 ns    -4.81 ns
2     dc2 taken out of the ABC script                                 35,911  -3.89 ns    -3.67 ns
3     prefix levels kept, Sklansky for the vectoring sums             41,692  -1.70 ns    -0.10 ns
4     Sklansky for the last step's rotation pairs                     42,493  -1.57 ns    -0.03 ns
5     own register for the angle pass input select                    43,337  -1.56 ns    -0.28 ns
6     short residual constants, one tree for both diagonal terms      42,130  -1.48 ns    -0.36 ns
7     no hold on the pass registers                                   41,282  -1.46 ns    -0.00 ns
8     registered outputs (the design as it stands)                    42,198  -1.54 ns    0.00 ns
8     same, plain ``abc -D 8000``                                     40,272  -21.58 ns   -0.35 ns
8     same, ``remove_buffers`` before the repair                      ..      ..          -0.45 ns
..    carry-select in the last rotation pairs, withdrawn              44,851  -1.65 ns    -0.02 ns
====  ==============================================================  ======  ==========  ============

Run 8 has 1,619 flip-flops. Its input paths have 2.57 ns of slack and its outputs 5.03 ns, since every output now
leaves a register. The plain run loses 21.6 ns to unbuffered fanout, which ABC only repairs when it is given a driver
and a load::

    668    9.74    9.74 ^ _66795_/Q (sg13g2_dfrbpq_1)
     33    5.19   14.93 v _27292_/Y (sg13g2_inv_1)

After repair the worst path of run 8 runs from the angle pass input select through the shift selection, the carry-save
stage and the Sklansky adder of the first double step, the direction select, and the Brent-Kung or Sklansky adder of a
rotation pair in the second step::

                  7.87   data arrival time
                  7.87   data required time
                  0.00   slack (MET)

Cause and fix
-------------

Runs 1 and 2 failed on carry chains, not on the planned logic. ABC rewrote the prefix adders into ripple chains of about
16 AOI and OAI gates a step, because its own delay estimate of the whole netlist stayed near 8 ns while the timed path
was 12 ns. Taking dc2 out was not enough, since fraig and scorr do the same. Marking the prefix levels of
``engine_adder`` with ``keep`` fixes the structure against any ABC script (run 3). Run 4 gave the rotation pairs of
the second step, which wait for a late direction bit, the shorter Sklansky tree. Runs 5 to 7 removed select fanout
and hold multiplexers from the loop. Run 5
cost cells only through ABC's choices. Registering the outputs (run 8) took 7.4 ns of shifting and rounding off the
ports at no cost to the loop. The carry-select trial bought 0.1 ns for 2,600 cells and was withdrawn.

What limits it
--------------

* The loop closes at the synthesis level with no margin. After placement, wires will add delay on the direction bit,
  which fans out to about 300 loads each step, and on the angle pass input select. The block flow must repair these
  nets early. Copies of the input select would split its load, but Yosys merges identical flip-flops, so a copy must
  differ (run 5 used one without reset).
* The engine is about 42,000 cells against the 8,000 of the plan. A hierarchical synthesis of run 8 puts 18,500 of its
  48,300 cells in the gain removal (eight lane scalings, the radius tree, the prescale and the residuals), 21,000 in
  the two CORDIC passes and 7,400 in registers, read multiplexers and control. With one engine the block lands near
  61,000 cells before scan, inside the 64,000 limit but far above the 32,000 estimate.
* Both results depend on the ABC options. The plain script with ``-D 8000`` alone gives -21.6 ns before repair.

Not checked here: placement and wire delay, hold, the fast corner, power, and scan.
