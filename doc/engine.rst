Rotation engine
===============

``rotation_engine`` finds the eigenvalues and the first row of the eigenvector matrix ``V`` of one window's 3x3
Hermitian coherency matrix ``T`` by three sweeps of complex Jacobi rotations over the pairs (1,2), (1,3), (2,3), nine
rotations a pixel. It holds two matrix contexts, A and B, which share one datapath. A context issues a rotation every 14
cycles and the two contexts issue 7 cycles apart, so the datapath is busy in every cycle at full load. A context turns
over in exactly 9 x 14 = 126 cycles and an engine takes a pixel every 63 cycles.

The bit-exact model is ``decompose`` in ``model/engine.py``. The testbench in ``tests/engine`` compares the RTL with it
result by result.

Interface
---------

==================  ====  =====  ===========================================================================
Port                Dir   Bits   Use
==================  ====  =====  ===========================================================================
``clk``             in    1      the engine's gated clock
``rst_n``           in    1      synchronized core reset, active low, clears the control state only
``frame``           in    7      the shared frame counter 0..125, read by the slot assertion only
``start``           in    1      a new pixel enters context ``start_context`` in this cycle
``start_context``   in    1      0 is A, 1 is B
``start_sums``      in    198    nine 22-bit window sums, term t at [22t+21:22t], order T11, T22, T33
                                 (unsigned), Re T12, Im T12, Re T13, Im T13, Re T23, Im T23 (two's complement,
                                 at half the diagonal scale)
``start_tag``       in    28     returned unchanged on ``done_tag``
``done``            out   1      one-cycle strobe, exactly 127 cycles after the start cycle
``done_lambda``     out   75     ``lambda_i`` at [25i+24:25i], 25-bit two's complement, the diagonal terms T11, T22,
                                 T33 after the ninth rotation, one LSB per unit of a window sum, not sorted
``done_v``          out   108    ``V_1i`` at [36i+35:36i] as {re[17:0], im[17:0]}, Q1.16 (1.0 = 65536)
``done_tag``        out   28     the tag of the pixel in ``done_lambda``
``active``          out   1      a start, a rotation in flight, a result being formed or ``done``
==================  ====  =====  ===========================================================================

All outputs except ``active`` come straight from registers. ``done_lambda``, ``done_v`` and ``done_tag`` change only
in the cycle ``done`` rises and hold until the next result. ``active`` includes ``start`` combinationally, so a gate
enabled by ``active`` alone already opens for the start cycle. It stays high through the ``done`` cycle, so the edge
that clears ``done`` always arrives.

The dispatcher must start context A only when ``frame`` is ``SLOT_OFFSET`` and context B only when ``frame`` is
``SLOT_OFFSET + 63``, and only into a context that is idle or whose pixel is in its ninth rotation. An immediate
assertion checks that every read of context A falls on ``frame mod 14 == SLOT_OFFSET mod 14`` and every read of
context B on ``(SLOT_OFFSET + 7) mod 14``. A second assertion flags a start in a cycle where a pixel in flight is due
for its next read. Stopping the clock freezes everything, and nothing else is needed for back-pressure.

Schedule
--------

Each rotation of a context takes 14 cycles, counted from its read. The start cycle of a pixel is the read of its first
rotation, where the new sums bypass the context storage.

========  ===========================================================================================================
Cycle     Work
========  ===========================================================================================================
0         read: the write-back word of the previous rotation (or the start sums, off-diagonal terms normalized) is
          permuted into the lane order of this rotation's pair and loaded into the phase-pass registers
1 to 5    phase pass, two double steps a cycle; in cycle 1 also the diagonal terms of a new pixel are normalized and
          ``T_pp + T_qq`` and ``|T_pp - T_qq|`` are formed
2         the difference is multiplied by ``Kd0 / 2``
5         the turn directions of the angle pass are fixed
6 to 12   angle pass, two double steps a cycle; cycle 6 takes its inputs from the phase pass
13        gain removal, new diagonal terms and residual, write-back register
126       after the ninth write, eigenvalues are rounded and loaded into the output registers
127       ``done``
========  ===========================================================================================================

Each of the four register groups (phase pass, preparation, angle pass, write-back) holds a context for at most 7 cycles,
so A and B never meet in one of them. The terms a rotation does not touch (``T_rr`` and ``V_1r``) wait in a register of
their own context from the read to the next read. The latency from start to ``done`` is therefore 8 x 14 + 14 + 1 =
127 cycles, the same for every pixel.

Arithmetic
----------

Normalization
~~~~~~~~~~~~~

The off-diagonal sums arrive at half the diagonal scale, as the coherency terms are formed, and are doubled first,
which needs 23 bits. Every term is then shifted left by the same ``n``, the largest shift that keeps all nine terms
inside their 22-bit formats. For a diagonal term the headroom is 22 minus its bit length, for a doubled off-diagonal
term 21 minus the bit length of the term XOR its sign, and ``n`` is the smallest headroom, from -1 to 21. Only a doubled
off-diagonal sum of 2^21 or more in magnitude gives -1, and since a doubled sum is even, that right shift by one loses
nothing of it, while the diagonal terms keep their low bit as a fraction bit of the T word. The eigen decomposition is
scale invariant, so the rotations see every pixel at full scale and the error relative to the pixel's own trace no
longer depends on its brightness. ``n + 1`` is stored with the context and undone on output.

Words
~~~~~

======  =========  ==============================================================
Word    Bits       Value
======  =========  ==============================================================
T       30         sum x 2^(n+4), two's complement
V       22         Q2.20, the first row of ``V`` starts as (1, 0, 0)
======  =========  ==============================================================

Every shift is arithmetic, so every truncation is a floor. After normalization every term lies inside the 22-bit
formats in units of ``2^-n`` sums, so the 26 integer bits of a T word cover any Hermitian input in that form, including
inputs that are not positive semi-definite. The eigenvalues then lie in
[-5.93e6, 10.12e6] units, ``|T_pq|`` stays below half their spread (8.04e6), and the largest intermediate is the angle
pass x lane at 8.04e6 x 2.712 x 1.356 = 29.6e6 units, below 2^25. The model checks every word against its width.

Lanes of a pair
~~~~~~~~~~~~~~~

The context stores T11, T22, T33, T12, T13, T23 and V_11, V_12, V_13. For the pair (p, q) with third index r, the
rotation works on the lanes below. ``A`` and ``B`` are the stored terms that hold ``T_rp`` and ``T_rq``. Where the
stored term is the conjugate, its lane turns the other way instead of being conjugated.

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====================================
Pair    pp    qq    rr    pq    A     B     Vp    Vq    Vr    Phase flips (A, B, Vp, Vq)
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====================================
(1,2)   T11   T22   T33   T12   T13   T23   V11   V12   V13   0, 1, 1, 0
(1,3)   T11   T33   T22   T13   T12   T23   V11   V13   V12   0, 0, 1, 0
(2,3)   T22   T33   T11   T23   T12   T13   V12   V13   V11   1, 0, 1, 0
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====================================

Update equations
~~~~~~~~~~~~~~~~

Write ``T_pq = b e^(i phi)`` with ``b >= 0``. The rotation is ``T'' = J^H T J`` and ``V'' = V J`` with ``J = P R``.
``P`` is diagonal with ``P_pp = e^(i phi/2)`` and ``P_qq = e^(-i phi/2)``, which makes ``T'_pq = b`` real and turns
``T_rp`` by ``+phi/2`` and ``T_rq`` by ``-phi/2`` (and ``V_1p``, ``V_1q`` alike). Splitting the phase evenly gives all
four complex lanes the same CORDIC gain. ``R`` is the real rotation ``[[c, -s], [s, c]]`` on (p, q) with
``tan 2 theta = b / d`` and ``d = (T_pp - T_qq) / 2``, taking ``|theta| <= 45`` degrees. It turns each real pair
(``T_rp``, ``T_rq``) and (``V_1p``, ``V_1q``) by ``-theta`` and gives

* ``T''_pp = (T_pp + T_qq) / 2 + sign(d) r / 2`` and ``T''_qq = (T_pp + T_qq) / 2 - sign(d) r / 2``, with
  ``r / 2 = sqrt(d^2 + b^2)``,
* ``T''_pq = b cos 2theta - d sin 2theta + i Im T'_pq``.

The vectoring passes never reach exactly zero, so ``T''_pq`` keeps a small residual. We write it back instead of
forcing zero, which keeps ``T`` exactly similar to the input, and the next rotation of the pair picks it up. The
imaginary part of ``T'_pq`` left by the phase pass is unchanged by ``R``. These equations were checked in floating
point against ``numpy.linalg.eigh`` before the fixed-point model was written (``model.engine.float_decompose``).

Phase pass
~~~~~~~~~~

The pass vectors (Re T_pq, Im T_pq) by ten double steps, ``i = 0 .. 9``, two in each of cycles 1 to 5. With
``c = (y >= 0)``:

* ``x' = x - (x >> 2i) + (y >> (i-1))`` if ``c``, else ``x - (x >> 2i) - (y >> (i-1))``
* ``y' = y - (y >> 2i) - (x >> (i-1))`` if ``c``, else ``y - (y >> 2i) + (x >> (i-1))``

where ``>> -1`` means a left shift by one. A double step turns the vector by ``2 atan(2^-i)``, so the ten steps cover
+-199.7 degrees and need no pre-rotation. Each complex lane takes one plain step per double step, with the direction
``c XOR flip``: ``x' = x + (y >> i)``, ``y' = y - (x >> i)`` if the direction is set, else the opposite signs. The lanes
thus turn by exactly half the vector's angle. The RTL computes both outcomes of each vectoring sum in carry-save form
and lets ``c`` select, so the sign never waits in front of an adder.

Angle pass
~~~~~~~~~~

In cycle 1 ``s = T_pp + T_qq`` and ``|T_pp - T_qq|`` are formed, and ``ascending`` records ``T_pp >= T_qq``. In cycle 2
the difference is scaled by ``Kd0 / 2``, which puts it on the scale of the phase pass output ``x = b Kd0``. The pass
vectors (``|T_pp - T_qq| Kd0 / 2``, ``x``) by fourteen double steps, ``i = 1 .. 14`` (range +-109.8 degrees), with the
same step equations. Its lanes are the real pairs (Re A, Re B), (Im A, Im B), (Re Vp, Re Vq), (Im Vp, Im Vq). All four
turn the other way when ``ascending`` is clear, because the pass then measures ``-2 theta``. The imaginary T pair turns
once more for pair (1,3), where ``A`` holds a conjugate and ``B`` does not.

Gain removal
~~~~~~~~~~~~

============  =========================================  ============================
Gain          Steps                                      Value
============  =========================================  ============================
``Kd0``       phase double steps, ``prod (1 + 4^-i)``    2.711815899
``Kd1``       angle double steps                         1.355909672
``K0 K1``     lanes, ``sqrt(Kd0 Kd1)``                   1.917544630
============  =========================================  ============================

A constant ``C = sum s_k 2^-e_k`` is applied as ``scale(v) = (sum_k s_k ((v << 4) >> e_k)) >> 4``, one carry-save tree
and one adder. A subtracted term enters inverted and its +1 joins one constant operand.

===========  =============================  ======  ========================================================
Constant     Used for                       Error   Digits (``s_k 2^-e_k``)
===========  =============================  ======  ========================================================
Kd0 / 2      ``|T_pp - T_qq|``              2e-9    +2^1 -2^-1 -2^-3 -2^-6 -2^-8 +2^-11 -2^-14 +2^-16 -2^-18
                                                    +2^-21 +2^-25
1/(Kd0 Kd1)  diagonal terms                 4e-10   +2^-2 +2^-5 -2^-7 -2^-9 +2^-11 -2^-17 -2^-19 -2^-21 -2^-23
                                                    -2^-26
1/(Kd0 Kd1)  real residual (short)          4e-5    +2^-2 +2^-5 -2^-7 -2^-9 +2^-11
1/Kd0        imaginary residual (short)     5e-5    +2^-1 -2^-3 -2^-7 +2^-9 -2^-11 +2^-13
1/(K0 K1)    the eight lane words           4e-8    +2^-1 +2^-5 -2^-7 -2^-9 +2^-16 +2^-21 +2^-23
===========  =============================  ======  ========================================================

The diagonal terms come from one tree, ``R = sum_k s_k ((x << 5) >> e_k)`` over the angle pass output ``x``, and
``T''_pp = ((s << 4) + R) >> 5``, ``T''_qq = ((s << 4) - R) >> 5`` when ``ascending``, swapped otherwise. The
residual constants are short because they scale values that are already small. The prescale and the diagonal constant
must be exact to the last unit, because an error there makes the diagonal update disagree with the rotation actually
applied, and the precision study showed a 12-bit prescale costing 700 LSB.

Output
~~~~~~

``lambda_i = ((T_ii >> (n + 3)) + 1) >> 1``, rounding half up while undoing the normalization and the four fraction
bits, and ``V_1i = V >> 4``, a floor. Rounding matters for small sums. The review case with diagonal 2 and
``T12 = 1`` at unit scale reads 3, 1 and 0, where a floor gave 3, 0 and -1.

Precision study
---------------

``model/precision_study.py`` runs the bit-exact model and floating-point variants of the algorithm against
``numpy.linalg.eigh`` on seven sets of integer window sums: windows of 49 looks of a random scattering vector, random
unitaries with known eigenvalues, repeated eigenvalues, eigenvalues 1e-4 to 1e-1 apart, zero off-diagonals, full scale
and rank one, and small sums with a trace below 1200. Eigenvalue errors are in output LSB. ``beyond/tr`` is the error
beyond the half LSB of output rounding, relative to the trace. ``v`` is the error of ``|V_1i|`` in LSB of Q1.16, taken
only where every eigenvalue gap exceeds 1% of the trace and 4 units, since ``V`` is not defined by a degenerate
spectrum. ``Norm`` is the worst departure of ``sum |V_1i|^2`` from one.

Bit-exact model, 4000 matrices a set:

==========================  =======  =========  ======  ======  =======
Set                         λ max    beyond/tr  v max   v rms   Norm
==========================  =======  =========  ======  ======  =======
windows of 49 looks         2.36     3.6e-7     7.8     2.38    6.5e-5
known eigenvalues           1.61     3.5e-7     8.0     2.37    7.3e-5
repeated eigenvalues        1.10     2.2e-7     ..      ..      6.3e-5
close eigenvalues           1.12     3.0e-7     5.5     2.33    7.0e-5
zero off-diagonals          1.00     2.3e-7     4.5     3.59    5.5e-5
full scale, rank one        3.64     3.0e-7     6.4     2.43    6.8e-5
small sums                  0.50     2.2e-8     6.6     2.38    6.5e-5
==========================  =======  =========  ======  ======  =======

Floating point with CORDIC angles, 200 matrices a set, worst case over all sets:

===================================  =======  =========  ======
Variant                              λ max    beyond/tr  v max
===================================  =======  =========  ======
exact angles, residuals kept         0.50     0          1.4
16 + 16 steps, residuals zeroed      83.7     7.2e-6     13.8
12 + 12 steps, residuals kept        1.63     9.6e-8     20.2
8 + 16 steps, residuals kept         1.02     1.5e-7     21.8
10 + 14 steps, residuals kept        0.57     5.9e-9     5.5
16 + 16 steps, residuals kept        0.50     0          2.2
===================================  =======  =========  ======

Word widths in the bit-exact model, worst case over all sets:

==========  ==========  =====  =======  =========  ======
T fraction  V fraction  Guard  λ max    beyond/tr  v max
==========  ==========  =====  =======  =========  ======
2           16          2      12.88    1.4e-6     17.8
4           18          4      3.64     2.7e-7     7.0
4           20          4      3.64     2.7e-7     5.6
6           20          4      0.94     6.3e-8     5.7
==========  ==========  =====  =======  =========  ======

From these tables we take the following.

* Keeping the residual is worth far more than extra steps. The planned 16 + 16 steps with the residual forced to zero
  leave up to 84 LSB on the eigenvalues, since every zeroed residual is an error that no later rotation sees.
* The angle pass sets the eigenvector error, because its residual mixes two columns of ``V`` by the angle resolution.
  The phase pass only changes column phases, and its residual scales with the shrinking ``|T_pq|``. Fourteen angle
  steps and ten phase steps give the same ``V`` error as the plan's 16 + 16 and an eigenvalue error at the output
  rounding. Twelve and twelve, or eight and sixteen, double the ``V`` error.
* Four fraction bits on T and twenty on V are the narrowest words that stay close to the floating-point limit.
  Two more bits on T only lower an error that is already below four LSB at traces near 10^7.
* The sets are given with the off-diagonal sums at half scale, as the engine takes them. The largest eigenvalue error,
  3.6 LSB, comes from full-scale windows whose doubled off-diagonal sums need ``n = -1``, so that their words carry one
  fraction bit less. Relative to the trace it is the same 3e-7 as elsewhere.

``python3 model/precision_study.py --count 4000`` reproduces the tables in about ten seconds.

Loop timing and the step rate
-----------------------------

The plan gave the loop four CORDIC steps a cycle. At the slow corner one step measured about 2.7 ns when its adders keep
a prefix structure (prefix adder, carry-save stage, shift selection and the direction select), so four steps need
about 11 ns and three about 8.1 ns plus register overhead, against 8.08 ns less the 5% derate. Carry-save lanes do not
help, because the vectoring lane's direction needs the exact sign of ``y`` in every step. We therefore kept two steps a
cycle and regained the precision by keeping the residuals, as the tables above show. Two steps a cycle give 24 steps
in the 12 compute cycles, split 10 + 14. The run record "Engine-alone synthesis at the slow corner" gives the figures
that decided this.

The same record shows that logic optimization folds prefix adders back into carry chains whenever its own delay
estimate looks safe, so ``engine_adder`` keeps the merge nodes of its prefix tree with a ``keep`` attribute. Positions
that a level only passes on are plain wires, because a kept copy of a wire becomes a buffer in the written netlist (a
kept level array put about 22,000 such buffers into the engine). The vectoring sums use a Kogge-Stone tree, the
rotation pairs and the diagonal sums of the gain removal a Sklansky tree, the rest Brent-Kung.

In the block the loop first failed by 14.3 ns at placement, mostly on fan-out. One token register drove the shift
selection of every word of a pass (555 loads), the direction bit of each step drove about 300, and the sign bits of the
pass and gain words drove every high bit they extend. The engine now keeps the loop within about 7 ns:

* Every shifter of every step has its own register copy of the one-hot iteration (``phase_iteration``,
  ``angle_iteration``), and ``engine_shift`` gates a word's sign once for each choice before spreading it.
* The first step of a cycle takes its direction from ten register copies (``phase_turn``, ``angle_turn``), with a
  second set for a pass that starts, so the choice between them is made early in the cycle.
* The angle pass takes its first inputs from the phase pass inside the shifters, with a select copy for each word
  (``angle_first``), instead of through a multiplexer ahead of them.
* The read of the write-back word uses a one-hot order and context registered a cycle ahead, one copy for each word
  read, and each lane of the phase pass has its own copy of the continue bit.
* ``engine_scale`` inverts the sign bit of each term and adds one constant row instead of sign-extending every term.
* Each output term has its own copy of ``n + 3``, registered with the ninth write.

These copies are separate registers with a ``keep`` attribute, since synthesis merges identical flip-flops. The
arithmetic is unchanged and the engine bench passes bit for bit. Synthesized alone with the flow's script (hierarchy
kept, clock gates, ``flow/abc_delay.script``) and timed at the slow corner without wires:

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Cells                           45,513       45,072
Flip-flops                      1,622        2,028
Largest flip-flop fan-out       555          75
Worst slack, no buffering       -17.78 ns    -4.10 ns
Worst slack, buffered by gain   -0.39 ns     +0.59 ns
==============================  ===========  ===========

The unbuffered figure then came from the start normalization and the second step's direction, which placement
buffers. The worst buffered path was the vectoring lane through both steps of a cycle.

Placement
~~~~~~~~~

Placed in the block, the engine still failed by 2.68 ns, with 646 failing endpoints. Wires across the engine cost about
2 ns that the unit timing does not see, and they fell where a register drives loads spread over the engine:

* The worst path started at a phase flip register, whose net to four lane XORs across the phase pass carried 264 fF
  and took 2.5 ns before the first adder. It then ran through a Brent-Kung lane adder, the second step's shifter and a
  second lane adder.
* The phase pass registers fed both passes, so each of their bits drove a net of about 300 fF to the angle pass.
* Every cycle began with a buffer tree from a one-hot select register to a 30-bit shifter, about 1.1 ns before the
  first logic gate of the vectoring lane.
* The start normalization reached nine words from one shift amount, and the hold and diagonal registers lay far
  from it.

The restructured loop keeps the arithmetic of every step bit for bit:

* The first step of a cycle takes x and y already shifted. The shifts for the next cycle are formed behind the last
  step, where their selects have long settled, and registered (``phase_x_square``, ``phase_x_double`` and the same for
  y and the angle pass). The cycle then starts at the carry-save stage. A pass that starts loads the fixed shifts of
  its entry words.
* The vectoring adders are Kogge-Stone trees, whose nodes drive two loads, instead of Sklansky trees, whose middle
  nodes drive up to sixteen. This takes about 0.6 ns off each of the two adders of a cycle.
* Each lane word's first direction is registered with its pair's flip already applied (``phase_turn``,
  ``angle_turn``), so that a cycle starts from a register beside the lane. The second step takes the flip from a
  copy of its own for each lane word (``phase_flip``, ``angle_flip``), where it waits for the sign of ``y`` anyway.
* The angle pass reads its first lane words from a copy of the phase pass results (``phase_result_*``), loaded in cycle
  5 beside the angle pass. Its x and y registers load the pass inputs in cycle 5 themselves, since the gain removal now
  reads its own copy of the last x and y (``angle_final_x``, ``angle_final_y``).
* A new pixel's first direction comes from the sign bits of its sums, because normalization keeps every sign. The
  diagonal terms are loaded unshifted and normalized in cycle 1, ``T_pp`` and ``T_qq`` ahead of the preparation adders
  and ``T_rr`` in place in its hold register, so the start cycle shifts six words instead of nine.
* The gain removal forms ``T_pp + T_qq - r`` as ``~(r + ~(T_pp + T_qq))``, one carry-save level less, and both diagonal
  sums use Sklansky adders.

We also formed every rotation-pair sum of the second step both ways, with the first step's sign choosing
(carry-select on the direction). It cost 4,300 cells, and the pair paths it shortened were no longer the worst, so it
was withdrawn. The restructured CORDIC cycle was compared with the previous one on one million random vectors for
both passes, including the next-cycle shifts, and the engine and block testbenches pass bit for bit.

The engine was synthesized alone with the flow's script and timed without wires as above, then placed alone in a
square outline at 50% utilization with global placement, ``repair_design`` and ``repair_timing`` as in the block flow
(scan flops, estimated wires, slow corner). The block figures are from the flow's placement stage. Cells and
flip-flops are from the block synthesis.

=============================================  ===========  ===========
Figure                                         Before       After
=============================================  ===========  ===========
Cells                                          45,040       48,901
Flip-flops                                     2,028        2,501
Worst slack, no wires, no buffering            -4.17 ns     -1.95 ns
Worst slack, no wires, buffered by gain        +0.59 ns     +0.81 ns
Worst slack, engine placed alone               -1.84 ns     -1.44 ns
Total negative slack, engine placed alone      -426 ns      -263 ns
Worst slack, placed in the block               -2.68 ns     -1.49 ns
Total negative slack, placed in the block      -704 ns      -373 ns
Failing endpoints in the block                 646          677
Endpoints below -1 ns in the block             349          68
=============================================  ===========  ===========

The count of failing endpoints grew, because the 240 shift registers end the loop as well, but the total negative slack
fell by half. In the block the engine is now the only unit that fails. Its worst path is the vectoring lane of the angle
pass, from a shift register through both steps of a cycle to the next one::

     2    0.044    0.168    0.326    3.536 ^ u_engine[0].u_rotation.angle_cordic._739_/X (sg13g2_mux2_2)
     8    0.073    0.139    0.262    4.079 ^ fanout19494/X (sg13g2_buf_4)
     1    0.030    0.176    0.345    7.540 v u_engine[0].u_rotation.angle_cordic._1003_/X (sg13g2_mux2_1)
     8    0.061    0.167    0.309    8.475 v fanout19016/X (sg13g2_buf_2)
                                     9.096   data arrival time
                                     7.611   data required time

Of its 9.1 ns, the register takes 0.6 ns, the two carry-save stages and Kogge-Stone adders 5.0 ns, the selects and
shifts 2.0 ns and the buffer trees behind each step's select 1.5 ns. Each output bit of a step drives both shifters of
the next step, up to seven choices each, and its own carry-save stage. The pairs' paths stand near -1.1 ns. Closing the
last 1.5 ns needs either the fan-out behind each step split over duplicated adders, at about 1,700 cells a pass, or
placement that keeps each pass together.

Verification
------------

``tests/engine/run.sh`` regenerates ``tests/cases/engine_vectors.hex`` from the model with ``gen_vectors.py``, then runs the
testbench under Verilator on all of it and under Icarus on its first 24 frames. The vectors carry 510 pixels over 400
frames. Frames 0 to 9 hold single pixels with idle gaps, frames 10 to 69 keep both contexts busy back to back, and later
frames use each slot with probability 0.6. They include both review cases at three scales (diagonal 2 with ``T12 = 1``,
and the tridiagonal matrix with diagonal 2 and ``T12 = T23 = 1``, whose eigenvalues are 3.414, 2 and 0.586), edge
cases at the limits of the format, among them a full-scale 45-degree dipole whose doubled off-diagonal needs 23 bits, and matrices from every set of the precision study. The testbench stops the engine
clock through a latch-based gate whenever ``active`` is low, and freezes the engine and the frame counter for random
spells of 1 to 16 cycles. It checks ``done`` in every cycle, the tag, eigenvalues and ``V`` of every result, and
``active`` in every cycle. Moving one start two cycles off its slot makes the slot assertion fire at the first read.
