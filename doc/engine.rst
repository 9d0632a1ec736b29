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
``start_terms``     in    207    the window's nine matrix terms normalized, term t at [23t+22:23t] as the term
                                 times 2^(n+1), order T11, T22, T33 (unsigned), Re T12, Im T12, Re T13, Im T13,
                                 Re T23, Im T23 (two's complement)
``start_tag``       in    28     returned unchanged on ``done_tag``
``done``            out   1      one-cycle strobe, exactly 127 cycles after the start cycle
``done_lambda``     out   75     ``lambda_i`` at [25i+24:25i], 25-bit two's complement, the diagonal terms T11, T22,
                                 T33 after the ninth rotation at the normalized scale (one LSB per ``2^-n`` of a
                                 window sum), not sorted
``done_v``          out   108    ``V_1i`` at [36i+35:36i] as {re[17:0], im[17:0]}, Q1.16 (1.0 = 65536)
``done_tag``        out   28     the tag of the pixel in ``done_lambda``
``active``          out   1      a start, a rotation in flight, a result being formed or ``done``
==================  ====  =====  ===========================================================================

The dispatcher normalizes a window on its head entry before the start cycle (see Normalization), so ``start_terms``
comes from a register. All outputs except ``active`` come straight from registers. ``done_lambda``, ``done_v`` and
``done_tag`` change only in the cycle ``done`` rises and hold until the next result. ``active`` includes ``start``
combinationally, so a gate enabled by ``active`` alone already opens for the start cycle. It stays high through the
``done`` cycle, so the edge that clears ``done`` always arrives.

The dispatcher must start context A only when ``frame`` is ``SLOT_OFFSET`` and context B only when ``frame`` is
``SLOT_OFFSET + 63``, and only into a context that is idle or whose pixel is in its ninth rotation. An immediate
assertion checks that every read of context A falls on ``frame mod 14 == SLOT_OFFSET mod 14`` and every read of
context B on ``(SLOT_OFFSET + 7) mod 14``. A second assertion flags a start in a cycle where a pixel in flight is due
for its next read. Stopping the clock freezes everything, and nothing else is needed for back-pressure.

Schedule
--------

Each rotation of a context takes 14 cycles, counted from its read. The start cycle of a pixel is the read of its first
rotation, where the new terms bypass the context storage.

========  ===========================================================================================================
Cycle     Work
========  ===========================================================================================================
0         read: the write-back word of the previous rotation (or the start terms) is permuted into the lane order
          of this rotation's pair and loaded into the phase-pass registers
1 to 5    phase pass, two double steps a cycle; in cycle 1 also ``T_pp + T_qq`` and ``|T_pp - T_qq|`` are formed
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
nothing of it. The eigen decomposition is scale invariant, so the rotations see every pixel at full scale and the error
relative to the pixel's own trace no longer depends on its brightness.

The dispatcher forms ``n + 1`` from each window's sums in the cycle the window arrives and keeps it with the window in
its queue. A head entry is offered to a start at the earliest in the cycle after it loads, so the dispatcher shifts
the nine terms by the ``n + 1`` that loaded with the head in that cycle and registers them, times ``2^(n+1)``, as
``start_terms``. The search for ``n`` and the shift thus fall in two cycles; in one (run G10s) they missed setup by
up to 2.57 ns. The factor ``2^(n+1)`` keeps the low bit of a diagonal sum at ``n = -1``, and the engine's read only
appends three zero bits to reach the T word. The engine never needs ``n`` itself, because its eigenvalues leave at the
normalized scale (see Output).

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
stored term is the conjugate, its lane turns the other way instead of being conjugated. The flip of ``Vp`` is 1 and
that of ``Vq`` is 0 for every pair, so both are constants.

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

Two steps a cycle
~~~~~~~~~~~~~~~~~

Both passes take two double steps a cycle, ``i`` and ``i + 1``. A double step turns (x, y) by ``2 atan(2^-i)``
clockwise when its direction ``t`` is +1 and counterclockwise when it is -1, and a lane step turns its pair by
``atan(2^-i)`` the same way. Multiplied out, the two steps of a cycle are one sum of shifted copies of the words that
the cycle starts from::

    x'' = x - (x >> 2i) - (x >> 2i+2) + (x >> 4i+2) + t1 ((y >> i-1) - (y >> 3i+1))
            + t2 ((y >> i) - (y >> 3i)) - t1 t2 (x >> 2i-1)
    y'' = y - (y >> 2i) - (y >> 2i+2) + (y >> 4i+2) - t1 ((x >> i-1) - (x >> 3i+1))
            - t2 ((x >> i) - (x >> 3i)) - t1 t2 (y >> 2i-1)

    a'' = a + t1 (b >> i) + t2 (b >> i+1) - t1 t2 (a >> 2i+1)
    b'' = b - t1 (a >> i) - t2 (a >> i+1) - t1 t2 (b >> 2i+1)

Every shift is arithmetic and floors its own term, and ``>> -1`` is a left shift by one. The first direction ``t1`` is
+1 when ``y >= 0`` at the start of the cycle. The second, ``t2``, is +1 when ``y' >= 0`` with
``y' = y - (y >> 2i) - t1 (x >> i-1)``, the y after the first step. A lane pair takes the vectoring directions
multiplied by -1 where its flip is set, and the product ``t1 t2`` does not depend on the flip.

This is exactly the product of the two steps, apart from the floor of each term, so the rotation keeps the CORDIC gain
of the two double steps for the vectoring words and the half-angle steps for the lanes, whatever the directions. A
vectoring word ends within 8 LSB of that product (eight floored terms) and a lane word within 3 LSB. No direction is
ever zero.

Each cycle ends in one carry-propagate adder for each word, so the next cycle starts from exact values. Every term is
then a shift of a register, formed at the start of the cycle with one selection of shifts, and the terms enter one
carry-save tree. ``t1`` is known from the register, because the previous cycle's adder gave the exact sign of ``y``.
The sum is formed for both values of ``t2``, and ``t2`` selects one behind the adders. It comes from a sign detector on
``y'``, one carry-save level over its three terms and a carry tree to the sign bit, which runs beside the main tree and
is needed only at that select. Both directions are therefore the signs of defined fixed-point values, and no estimate
or correcting step is needed. ``y'`` is within 2 LSB of the exact y after the first step, so ``t2`` can differ from the
sign of the exact value only where that value is within 2 LSB of zero, and the error this leaves at the end of a pass
is of the same size as the floors themselves.

The tree and the adder work modulo 2^30, which is exact because every result fits the word. The bit-exact model is
``vector_cycle`` and ``rotate_cycle`` in ``model/engine.py``, and it checks ``y'``, ``x''`` and ``y''`` against the
word width.

Phase pass
~~~~~~~~~~

The pass vectors (Re T_pq, Im T_pq) by ten double steps, ``i = 0 .. 9``, as the pairs (0, 1), (2, 3) to (8, 9) in
cycles 1 to 5. A double step turns the vector by ``2 atan(2^-i)``, so the ten steps cover +-199.54 degrees and need
no pre-rotation. The first cycle has ``i = 0``, where ``4^-i = 1`` and the first double step is a quarter turn. The first
four terms of ``x''`` cancel there, and ``x >> 2i-1`` is ``2x``. The four complex lanes (A, B, Vp, Vq) each take one
plain step per double step, so they turn by exactly half the vector's angle, with the flips of the table above. A new
pixel's first direction is the sign of its ``Im T12`` term, since normalization keeps every sign. The pass output ``x``
is never negative, which the model tests for every pivot with both parts within 40 LSB of zero and for random pivots.

Angle pass
~~~~~~~~~~

In cycle 1 ``s = T_pp + T_qq`` and ``|T_pp - T_qq|`` are formed, and ``ascending`` records ``T_pp >= T_qq``. In cycle 2
the difference is scaled by ``Kd0 / 2``, which puts it on the scale of the phase pass output ``x = b Kd0``. The pass
vectors (``|T_pp - T_qq| Kd0 / 2``, ``x``) by fourteen double steps, ``i = 1 .. 14`` (range +-109.8 degrees), as the
pairs (1, 2) to (13, 14) in cycles 6 to 12. Its first direction is +1, because both inputs are at least zero. Its lanes
are the real pairs (Re A, Re B), (Im A, Im B), (Re Vp, Re Vq), (Im Vp, Im Vq). All four turn the other way when
``ascending`` is clear, because the pass then measures ``-2 theta``. For pair (1,3) the imaginary T pair turns the
other way from the real pair, because ``A`` holds a conjugate (``T12`` for ``T21``) and ``B`` does not.

Gain removal
~~~~~~~~~~~~

The two steps of a cycle keep the gains of the single steps they are made of, so the constants follow from the step
counts alone.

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

Each tree holds its word, the guard bits and three more bits for the sum of the digits, which is 37 bits for a T word
and 29 for a V word. The radius tree (five guard bits) and the two diagonal sums take 38 bits, since ``s << 4``
reaches 5.2e9 LSB and ``R`` 4.1e9. The model checks every tree's total against these widths.

Output
~~~~~~

``lambda_i = ((T_ii >> 3) + 1) >> 1``, rounding half up while dropping the four fraction bits, and
``V_1i = V >> 4``, a floor. The eigenvalues thus leave at the normalized scale, in units of ``2^-n`` sums, and stay
within [-5.93e6, 10.12e6], inside 25 bits. The parameter unit uses only their ratios, and the span comes from the
tag's trace, so a dark window keeps the resolution of a bright one. Rounded to whole sums, a window of trace 40 (sums
11, 14, 15, -3, -2, 1, 0, -1, -1, eigenvalues 21.14, 14.18 and 4.68) read 21, 14 and 5, which gave anisotropy 1940
codes against 2064.5 and another class. At the normalized scale (``n = 18``) it reads 5542700, 3717244 and 1225816,
with anisotropy 2064 and the floating-point class.

Precision study
---------------

``model/precision_study.py`` runs the bit-exact model and floating-point variants of the algorithm against
``numpy.linalg.eigh`` on seven sets of integer window sums: windows of 49 looks of a random scattering vector, random
unitaries with known eigenvalues, repeated eigenvalues, eigenvalues 1e-4 to 1e-1 apart, zero off-diagonals, full scale
and rank one, and small sums with a trace below 1200. Eigenvalue errors are in output LSB, ``2^-n`` sums.
``beyond/tr`` is the error beyond the half LSB of output rounding, relative to the trace. ``v`` is the error of
``|V_1i|`` in LSB of Q1.16, taken only where every eigenvalue gap exceeds 1% of the trace and 4 units, since ``V`` is
not defined by a degenerate spectrum. ``Norm`` is the worst departure of ``sum |V_1i|^2`` from one. The floating-point
variants round their eigenvalues at the same scale.

Bit-exact model, 4000 matrices a set:

==========================  =======  =========  ======  ======  =======
Set                         λ max    beyond/tr  v max   v rms   Norm
==========================  =======  =========  ======  ======  =======
windows of 49 looks         1.69     2.4e-7     7.8     2.37    6.9e-5
known eigenvalues           1.53     2.0e-7     8.8     2.37    6.9e-5
repeated eigenvalues        1.45     1.6e-7     ..      ..      6.9e-5
close eigenvalues           1.67     2.1e-7     5.8     2.35    6.5e-5
zero off-diagonals          1.00     2.3e-7     5.0     3.74    5.7e-5
full scale, rank one        1.45     2.2e-7     5.6     2.42    6.6e-5
small sums                  1.49     2.1e-7     6.1     2.37    7.4e-5
==========================  =======  =========  ======  ======  =======

Floating point with CORDIC angles, 200 matrices a set, worst case over all sets:

===================================  =======  =========  ======
Variant                              λ max    beyond/tr  v max
===================================  =======  =========  ======
exact angles, residuals kept         0.50     0          1.4
16 + 16 steps, residuals zeroed      52.6     7.5e-6     13.8
12 + 12 steps, residuals kept        1.07     9.0e-8     20.2
8 + 16 steps, residuals kept         1.36     1.2e-7     21.8
9 + 13 steps, residuals kept         0.56     9.0e-9     9.6
10 + 14 steps, residuals kept        0.52     3.3e-9     5.5
16 + 16 steps, residuals kept        0.50     2.7e-11    2.2
===================================  =======  =========  ======

Word widths in the bit-exact model, worst case over all sets:

==========  ==========  =====  =======  =========  ======
T fraction  V fraction  Guard  λ max    beyond/tr  v max
==========  ==========  =====  =======  =========  ======
2           16          2      4.88     1.2e-6     17.8
2           18          4      4.19     8.4e-7     7.2
4           18          2      1.57     2.1e-7     7.3
4           18          4      1.37     2.1e-7     7.7
4           20          4      1.37     2.1e-7     5.6
6           20          4      0.67     3.6e-8     5.5
==========  ==========  =====  =======  =========  ======

From these tables we take the following.

* Keeping the residual is worth far more than extra steps. The planned 16 + 16 steps with the residual forced to zero
  leave up to 53 LSB on the eigenvalues, since every zeroed residual is an error that no later rotation sees.
* The angle pass sets the eigenvector error, because its residual mixes two columns of ``V`` by the angle resolution.
  The phase pass only changes column phases, and its residual scales with the shrinking ``|T_pq|``. Fourteen angle
  steps and ten phase steps give the same ``V`` error as the plan's 16 + 16 and an eigenvalue error at the output
  rounding. One step fewer in each pass (9 + 13) almost doubles the ``V`` error, and twelve and twelve, or eight and
  sixteen, quadruple it. Every one of the 24 step slots is therefore used for a distinct angle.
* Four fraction bits on T and twenty on V are the narrowest words that stay close to the floating-point limit.
  Two more bits on T only lower an error that is already below two LSB.
* Forming the two steps of a cycle as one sum floors each term of the starting words instead of the first step's
  result. With the eigenvalues at the same scale, the previous arithmetic, which resolved every step, gave 2.00 LSB and
  3.6e-7 of the trace at worst, and the ``V`` errors 8.0 LSB at worst and 2.38 rms, against 1.69, 2.4e-7, 8.8 and 2.37
  now.

The first table gives the largest errors over its sets, and they are not bounds for other matrices. Over these sets
every eigenvalue lies within half an output LSB plus 2.4e-7 of the trace, ``|V_1i|`` within 8.8 LSB of Q1.16 wherever
every eigenvalue gap exceeds 1% of the trace, and the row norm within 7.4e-5 of one. Outside them the sums (17, 15, 0,
2, 8, 0, -1, -1, 0) give an eigenvalue 4.5e-7 of the trace beyond half an output LSB, and the sums (2572, 2521, 2661,
-104, 30, -139, -476, -358, -547), whose eigenvalue gaps are 19% and 24% of the trace, give ``|V_1i|`` 16.6 LSB off.
Where a gap is below 1% of the trace, ``V`` and hence mean alpha are not defined by the spectrum, and the model is the
reference.

The model tests draw matrices as a random unitary times three eigenvalues taken uniformly from [0, 1) and scaled by a
factor drawn from a range. They hold the engine to 3e-7 of the trace and 10 LSB on 300 matrices with factors from 1e5
to 4e6, and to 2 codes of entropy, anisotropy and alpha against floating point on 500 matrices with factors from 20 to
400, 400 to 4000 and 4000 to 40,000 each, alpha only where every gap exceeds 1% of the trace. Windows dominated by one
scatterer lie outside these sets, and the model note (Error against floating point) gives their errors.

``python3 model/precision_study.py --count 4000`` reproduces the tables in about ten seconds.

Loop timing and the step rate
-----------------------------

The 12 cycles between read and write hold both passes, so the number of double steps in a cycle sets the step count.
In the worst path of the previous engine, timed alone at the slow corner without wires and buffered (the run record
"Engine-alone synthesis at the slow corner" has its figures), one double step that resolves its result took 3.1 ns: 0.43 ns for
its carry-save level, 2.15 ns for the Kogge-Stone adder, 0.2 ns for the direction select and 0.42 ns for the shift
selection of the next step. Two such steps with the register, the buffers behind the second select, the next cycle's
shifts and the setup arrived at 7.04 ns against 7.86 ns required. Placed in the block (run P11), the same loop arrived
at 9.10 ns against 7.61 ns, 2.05 ns later than alone. In the sign-off run G6w it stood at -1.13 ns after the clock
tree, behind the start path through the normalization (-1.71 ns), which the dispatcher now takes over.

The first step's adder served only to give the second step exact values to shift. Formed as one sum (see Two steps a
cycle), a cycle takes one shift selection, the ``t1`` sign selection, four carry-save levels over at most nine terms,
one adder and the ``t2`` select. Timed the same way, the loop now arrives at 5.54 ns, and the engine's worst slack
went from +0.81 to +2.29 ns. The ``t2`` sign detector runs beside the tree and is done at about 3.0 ns. Placed alone
with estimated wires, the engine still misses by 1.04 ns (the previous engine by 2.32 ns placed the same way), so the
wires inside the engine cost about 3 ns there, and the fan-out rules below matter as much as before. With the 2.05 ns
that the block added to the previous loop, this one would arrive near 7.6 ns against 7.61 ns required. The block has
not been placed with it yet. The run record "Engine-alone synthesis at the slow corner" has these figures.

A third step would not fit with that margin. Its direction depends on ``t2``, so the sum would be needed for four
direction pairs, each a tree of up to 27 shifted terms (about 750 full adders a word) with two more carry-save levels.
A double step kept in carry-save form across cycles is no shorter either. Its six terms take three carry-save levels,
and with the select and the shift selection it costs about 2.1 ns, before the top bits that each right shift of a
carry-save pair must resolve first (either word of a pair can hold an overflow that their sum does not). Its direction
would come from an estimate over a few top bits of y, whose window would have to follow the size of the pivot, since a
late rotation's pivot lies many bits below full scale, and correcting steps would have to absorb the estimate's errors.
At two steps a cycle every correcting step takes the slot of a distinct angle, and the precision study shows that one
step fewer in each pass almost doubles the ``V`` error. We therefore resolve every word once a cycle, take two double
steps a cycle as one sum, and keep 10 + 14 double steps with exact directions.

Logic optimization folds prefix adders back into carry chains whenever its own delay estimate looks safe, so
``engine_adder`` keeps the merge nodes of its prefix tree with a ``keep`` attribute. Positions that a level only passes
on are plain wires, because a kept copy of a wire becomes a buffer in the written netlist (a kept level array put about
22,000 such buffers into the engine). The vectoring adders and the diagonal sums of the gain removal use a Kogge-Stone
tree, whose nodes drive two loads, the lane adders a Sklansky tree, the rest Brent-Kung.

Structure
~~~~~~~~~

The placed engine showed that wires cost most where one register drives loads spread over the engine (the run record
gives the figures). The loop therefore keeps these rules:

* Every shift selection has its own register copy of the one-hot cycle index, and ``engine_shift`` gates a word's sign
  once for each choice before spreading it.
* The first carry-save level of a word is shared by both values of ``t2``, so a register bit and each of its shifted
  terms feed one tree, and only the compressed words feed both.
* x and y have two more register copies each, one for the first two shift selections and one for the other two.
* The vectoring registers load without a select. A pass takes its first x and y (and in the angle pass its lane
  words) from registers of their own, which the shift selections take as their first choice. The phase pass registers
  x and y as read, and the angle pass takes the prescale register, the phase pass x and a copy of the phase pass lane
  results, loaded in cycle 5 beside the angle pass. The phase pass lanes keep the select of the read word in front of
  their registers, since their sums have time to spare.
* ``t1`` is chosen between a read (or the pass inputs) and the pass going on before it is registered, so a cycle
  starts from a register and not from a select. The sign of y reaches only six copies, two for each vectoring word and
  one each for the T and V lanes. The lanes apply their flips behind their copy, since their sums have time to spare,
  and keep the flips in a copy for each lane word. Flips that are constant for every pair (``Vp`` and ``Vq`` in the
  phase pass) are constants in the logic, not registers.
* The gain removal reads its own copies of the last angle pass x and y, three of x for the ten digits of the radius
  tree. Its two diagonal sums use Kogge-Stone adders, since a Sklansky middle node there drove eight loads.
* The read of the write-back word uses a one-hot order and context registered a cycle ahead, one copy for each word.
* ``engine_scale`` inverts the sign bit of each term and adds one constant row instead of sign-extending every term.

Copies are separate registers with a ``keep`` attribute, since synthesis merges identical flip-flops.

Verification
------------

``tests/engine/run.sh`` regenerates ``tests/cases/engine_vectors.hex`` from the model with ``gen_vectors.py``, then
runs the testbench under Verilator on all of it and under Icarus on its first 24 frames. The vectors carry 510 pixels
over 400 frames. Frames 0 to 9 hold single pixels with idle gaps, frames 10 to 69 keep both contexts busy back to back,
and later frames use each slot with probability 0.6. They include both review cases at three scales (diagonal 2 with
``T12 = 1``, and the tridiagonal matrix with diagonal 2 and ``T12 = T23 = 1``, whose eigenvalues are 3.414, 2 and
0.586), edge cases at the limits of the format, among them a full-scale 45-degree dipole whose doubled off-diagonal
needs 23 bits, pivots on and next to the axes at three scales, where both directions of a cycle meet ``y = 0``,
matrices with every off-diagonal part non-zero, which turn the conjugate lane of pair (1,3) against its partner, and
matrices from every set of the precision study. The engine takes the terms as the dispatcher normalizes them
(``start_terms`` in the model). The testbench stops the engine clock through a latch-based gate whenever ``active`` is
low, and freezes the engine and the frame counter for random spells of 1 to 16 cycles. It checks ``done`` in every
cycle, the tag, eigenvalues and ``V`` of every result, and ``active`` in every cycle. Moving one start two cycles off
its slot makes the slot assertion fire at the first read.
