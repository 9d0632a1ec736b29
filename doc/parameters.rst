Parameter unit
==============

The parameter unit turns each engine result into the product word of the interface note. It takes a result at most
every 15 cycles and returns the word after a bounded delay. One 16 x 18 multiplier and one table interpolator do all the
multiplications, shared by the three eigenpairs, which pass through them five cycles apart. Three 13-step restoring
dividers and a radix-4 divider by 49 finish the fields. The arithmetic is integer throughout, and ``model.parameters``
repeats it bit for bit.

Ports
-----

======================  ====  ====  =================================================================================
Port                    Dir   Bits  Function
======================  ====  ====  =================================================================================
``clk``                 in    1     ``clk_param``, gated by ``(result_valid or active) and not freeze``
``rst_n``               in    1     Synchronized core reset, asynchronous clear
``result_valid``        in    1     One-cycle strobe, at least 15 cycles after the previous one
``result_lambda``       in    75    Eigenvalue ``i`` at ``[25i+24:25i]``, two's complement, unsorted
``result_v``            in    108   ``V_1i`` at ``[36i+35:36i]`` as ``{re, im}``, Q1.16 two's complement
``result_tag``          in    28    ``{trace[23:0], last, first, saturation, border}``
``thresholds``          in    96    Active set, threshold ``n`` (register 0x20 + n) at ``[12n+11:12n]``
``pending_thresholds``  in    96    Pending set, same layout
``pending_valid``       in    1     The pending set waits for its scene's first product
``promote``             out   1     One-cycle strobe with the word that used the pending set
``param_valid``         out   1     One-cycle strobe, the word is complete
``param_word``          out   64    Product word
``param_first``         out   1     ``first`` of the word's tag
``param_last``          out   1     ``last`` of the word's tag
``active``              out   1     Some result is waiting or in flight, or the frame counter has not parked
======================  ====  ====  =================================================================================

Arithmetic
----------

All values are non-negative integers unless stated, ``>>`` is a floor shift and ``x[a:b]`` is a bit field.

Normalization and interpolation
...............................

For ``x > 0`` the exponent is ``e(x) = floor(log2 x)`` and the mantissa is ``m(x) = floor(x * 2^(15 - e(x)))``, so
``2^15 <= m(x) < 2^16``. For ``x = 0`` both are 0. A table of (base, slope) pairs is read at segment ``k`` with a
10-bit fraction ``f`` as::

    I(table, k, f) = base[k] + ((slope[k] * f) >> 10)

Eigenvalues
...........

Each eigenvalue is clamped, ``c_i = max(lambda_i, 0)``, and ``S = c_0 + c_1 + c_2`` (26 bits). The order of the
eigenvalues only matters for anisotropy, because entropy and mean alpha are sums over all three.

Entropy
.......

The logarithm to base 3, in units of 2^-16, is::

    L(x) = 41349 * e(x) + I(LOG3, m(x)[14:10], m(x)[9:0])

where 41349 is ``round(2^16 / log2 3)``. For each eigenvalue we form the difference, the weight and the shift::

    D_i = (L(S) - L(c_i)) >> 2          log3(S / c_i), Q4.14
    w_i = m(c_i)                        Q1.15
    s_i = 9 + e(S) - e(c_i)

and the sum ``E = sum over i of (w_i * D_i) >> s_i``. Since ``w_i * 2^(e(c_i) - e(S)) / m(S)`` is ``p_i = c_i / S``
to 15 bits, ``E / (32 * m(S))`` is the entropy. The code is::

    Y = m(S), or 65535 when S = 0
    H = min(floor(128 * E / Y), 4095)

``L`` is monotone over all inputs, so ``D_i`` is never negative. ``D_i`` stays below 2^18 because ``S`` is at most
``2 (2^24 - 1) + 1``, which is less than 3^16 times any non-zero ``c_i``. A zero eigenvalue has ``w_i = 0`` and adds
nothing. The sum stays below ``64 Y``, so the quotient fits the 13 steps of the divider.

Mean alpha
..........

For each ``V_1i`` with parts ``re`` and ``im`` we take ``a = |re|``, ``b = |im|`` and ``q = a^2 + b^2``, exactly, at
2^-32. The alpha code ``t_i`` (a fraction of 90 degrees at 2^-14) is 0 when ``a`` or ``b`` is 2^16 or more, or when
``q >= 2^32``. Otherwise the square is folded about 1/2, so that the root below always works on the smaller of
``|v|^2`` and ``1 - |v|^2`` and keeps its precision at both ends::

    upper = (q >= 2^31)
    u = 2^32 - q if upper, else q                                   (u <= 2^31)
    g = I(ARCSINE, u[31:27], u[26:19] * 4)                          (2/pi) arcsin(sqrt u) / sqrt u at 2^-16
    r = I(SQRT, {e(u)[0], m(u)[14:10]}, m(u)[9:0])                  sqrt of m(u) or 2 m(u), at 2^-15
    beta = (r * g) >> (33 - floor(e(u) / 2))                        arcsin(sqrt u) / 90 degrees at 2^-14
    t_i = beta if upper, else 16384 - beta

A zero ``u`` needs no special case. It gives ``r = 32768`` and a shift of 33, which clears the product. The sum
``T = sum over i of (w_i * t_i) >> s_i`` uses the weights and shifts of the entropy, and::

    alpha = min(floor(128 * T / Y), 4095)

Anisotropy
..........

With ``l2 >= l3`` the two smallest of ``c_0, c_1, c_2``, the code is 0 when ``l2 + l3 = 0``, and otherwise::

    A = min(floor(4096 * (l2 - l3) / (l2 + l3)), 4095)

The division is exact, with a 25-bit divisor.

Span, zero span and class
.........................

The span is ``floor(4 * trace / 49)`` on 20 bits, which needs ``trace < 49 * 2^18 = 12,845,056``. The largest trace 49
pixels can give is ``3 * 49 * 65535 = 9,633,645``. When the trace is 0, the ``zero_span`` bit is set and ``H``, ``A``
and ``alpha`` are 0. A zero ``S`` with a non-zero trace gives the same three zeros through the rules above. The class
is ``{A >= ANISOTROPY, zone}``, with the zone taken from the final ``H`` and ``alpha`` codes as in the interface note.

Tables
......

In every table the slope is the rise of the function across the segment (its chord), and the base is the function at
the segment's start, raised by the mean of the largest and smallest deviation of the function from the chord, then
rounded.

``LOG3`` holds ``log3`` of ``x = 1 + (k + f / 1024) / 32`` at 2^-16.

===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======
k    base    slope   k    base    slope   k    base    slope   k    base    slope
===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======
0    4       1836    8    13314   1473    16   24189   1230    24   33384   1056
1    1839    1781    9    14786   1438    17   25419   1205    25   34440   1037
2    3620    1729    10   16224   1404    18   26624   1181    26   35477   1020
3    5349    1680    11   17627   1371    19   27805   1158    27   36497   1003
4    7029    1634    12   18999   1341    20   28964   1136    28   37500   986
5    8663    1591    13   20339   1311    21   30100   1115    29   38486   970
6    10254   1550    14   21650   1283    22   31215   1095    30   39456   954
7    11803   1510    15   22933   1256    23   32309   1075    31   40410   939
===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======

``SQRT`` holds ``sqrt x`` at 2^-15, for ``x = 1 + (k + f / 1024) / 32`` when ``k < 32`` and
``x = 2 + (k - 32 + f / 1024) / 16`` when ``k >= 32``.

===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======
k    base    slope   k    base    slope   k    base    slope   k    base    slope
===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======
0    32768   508     16   40133   416     32   46342   719     48   56756   588
1    33277   500     17   40549   412     33   47060   708     49   57344   582
2    33777   493     18   40960   408     34   47768   697     50   57927   576
3    34270   486     19   41368   404     35   48465   687     51   58503   571
4    34756   479     20   41771   400     36   49153   678     52   59074   565
5    35236   473     21   42171   396     37   49831   669     53   59639   560
6    35708   467     22   42567   392     38   50499   660     54   60199   555
7    36175   461     23   42959   389     39   51160   652     55   60754   550
8    36636   455     24   43348   385     40   51811   644     56   61304   545
9    37091   450     25   43734   382     41   52455   636     57   61849   540
10   37541   444     26   44115   379     42   53091   628     58   62389   536
11   37985   439     27   44494   375     43   53719   621     59   62924   531
12   38424   434     28   44870   372     44   54340   614     60   63455   527
13   38858   429     29   45242   369     45   54954   607     61   63982   522
14   39288   425     30   45611   366     46   55561   601     62   64504   518
15   39712   420     31   45978   363     47   56162   594     63   65022   514
===  ======  ======  ===  ======  ======  ===  ======  ======  ===  ======  ======

``ARCSINE`` holds ``(2 / pi) arcsin(sqrt u) / sqrt u`` at 2^-16 for ``u = (k + f / 1024) / 32``, with 2/pi at
``u = 0``. Entry 16 serves only ``u = 1/2`` exactly.

===  ======  ======  ===  ======  ======  ===  ======  ======
k    base    slope   k    base    slope   k    base    slope
===  ======  ======  ===  ======  ======  ===  ======  ======
0    41721   220     6    43149   266     12   44901   335
1    41942   227     7    43415   275     13   45236   350
2    42168   234     8    43690   286     14   45587   367
3    42402   241     9    43975   296     15   45954   386
4    42643   249     10   44272   308     16   46341   0
5    42892   257     11   44580   321
===  ======  ======  ===  ======  ======  ===  ======  ======

Over every input that reaches it, the largest error of ``I`` against the exact function is 4.2 LSB for ``LOG3``, 2.0
LSB for ``SQRT`` and 2.7 LSB for ``ARCSINE``, including the floor of the slope product.

Accuracy
--------

We compare the codes with double-precision values from the same integer inputs. The error is the code minus
``min(4096 x, 4095)``, in codes. ``python3 -m model.parameters`` repeats the study on 20,000 results: five kinds of
eigenvalue sets, and rows of ``V`` from random unitary matrices, of which 30% are close to a unit vector.

=======================  ================  ================  ================
Eigenvalues              Entropy           Anisotropy        Alpha
=======================  ================  ================  ================
uniform over 24 bits     -1.31 to +0.18    -1.00 to 0        -1.16 to +0.31
log-uniform              -1.39 to +0.24    -1.00 to 0        -1.37 to +0.35
one dominant             -1.21 to +0.08    -1.00 to 0        -1.40 to +0.38
three equal              0                 0                 -1.08 to +0.31
random split of a total  -1.52 to +0.19    -1.00 to 0        -1.20 to +0.29
mean over all            -0.46             -0.36             -0.42
=======================  ================  ================  ================

Most of the error is the floor of the final division, which takes half a code on average. The table errors add
less than half a code to entropy and alpha. Anisotropy is an exact floor. Three equal eigenvalues give the largest
entropy, which is limited to 4095.

The squares of ``V`` are kept exact because alpha is badly conditioned near 0. There ``alpha`` is close to
``sqrt(1 - |v|^2)``, so an error of 2^-24 in ``|v|^2`` alone would move alpha by up to 0.6 codes.

Schedule
--------

A result's work follows a fixed timeline of 43 steps. The three eigenpairs (items) enter it at steps 0, 5 and 10 and
use the shared units at fixed offsets from their own start. A unit is always busy for one cycle per issue.

=========================  ======  ============  =====================================================
Operation                  Offset  Unit          Result
=========================  ======  ============  =====================================================
``a^2``                    0       multiplier    loads ``q`` three cycles later
``b^2``                    1       multiplier    adds to ``q``
arcsine factor             5       interpolator  ``g`` two cycles later, ``upper`` captured at issue
square root                7       interpolator  ``r`` with ``floor(e(u) / 2)`` at the angle issue
log3 of ``c_i``            8       interpolator  ``w_i`` and ``s_i`` at issue, ``D_i`` two cycles later
angle ``r * g``            9       multiplier    ``t_i``
entropy term ``w_i D_i``   12      multiplier    added to ``E`` four cycles later
alpha term ``w_i t_i``     13      multiplier    added to ``T`` four cycles later
=========================  ======  ============  =====================================================

Once per result, the log3 of ``S`` issues at step 4, the anisotropy pair is sorted at step 13 and its divider and the
span divider load at step 14. The entropy and alpha dividers load at step 28 and run to step 41. The word is written
in two parts, anisotropy, span and flags at step 28, then entropy, alpha and class at step 42. ``param_valid`` follows
one cycle later.

The kind of every issue is decoded from the timeline into registers in the step before it, so each operand of the
multiplier and the interpolator reaches its unit from a register through one level of selection. In that step the
part of ``V`` is selected into a register, to be made positive in the issue step. The argument of a log3 or square root is selected into a register two steps before
its issue and normalized into the interpolator's mantissa and exponent registers in the next step. The unit
accumulates ``2^32 - q`` beside ``q``, so that the fold is a plain selection in front of the arcsine table and the
argument register. The interpolator reads its table in the issue step and forms ``(1024 (base + offset) + slope * f)
>> 10``, where the offset is the ``41349 * e`` of a log3, as one carry-save sum and one adder in the next step, so its
result is a register two cycles after the issue. The angle issue at step 9 takes the root from that register as it
arrives. The threshold set of the classification is copied into the unit at step 41. None of this changes a latency.

The multiplier issues of one result fall on 15 different steps modulo 15, and so do the interpolator issues. Two
results whose starts are a whole number of 15-cycle frames apart therefore never meet on a unit, and every shared
register is read before the next result writes it. Results from the engines can be any number of cycles apart from
15 upward, so a result first waits in arrival registers for the end of the frame and is copied into the working
registers as it starts. The frame counter parks at its last slot when nothing is in flight, so an idle unit starts a
result one cycle after taking it. ``param_valid`` is then high 45 cycles after the cycle of ``result_valid``, and at
most 14 cycles later when the result waits for the frame.

A scene's first product is classified with ``pending_thresholds`` when ``pending_valid`` is high at step 41, the
step before the classification, and ``promote`` is then high in the same cycle as that word's ``param_valid``.
``config_regs`` makes the set active at the next edge. The pending set cannot change from step 41 until then, because
no scene copy is made while a first product is in flight and a commit is held off while a promotion is pending. Every
other product uses ``thresholds``.

``freeze`` stops the unit's clock, and the whole timeline with it. It can only rise as ``product_output`` takes a word,
and words are at least 15 cycles apart, so the cycle after a strobe always has a clock edge and ``param_valid`` and
``promote`` stay high for exactly one cycle.

Implementation
--------------

The figures come from Yosys with the flow's synthesis steps (fine-grained clock gates, the delay script at 8.0 ns) on
the slow library, before scan and placement. They are estimates.

=======================  ======  =====  ====================================================
Module                   Cells   Flops  Contents
=======================  ======  =====  ====================================================
``param_multiplier``     2,042   202    three 16 x 6 parts, their sum, three stages
``param_interpolator``   3,018   105    normalizer, three tables, 12-row carry-save sum
``param_divider`` (x3)   874     96     two 16-bit and one 25-bit divisor
``param_span``           115     26     radix-4 division by 49
``parameter_unit``       5,003   1,089  arrival and working registers, timeline, issue
                                        selects, sort, write-back, sums, classification,
                                        word
total                    11,052  1,518  and 22 clock gates
=======================  ======  =====  ====================================================

The unit is more than three times the 3,500 cells of the plan. About 2,900 cells of it serve timing alone. The
interpolator's carry-save sum takes about 1,300 more than a plain product in the same schedule would, and the rest
go to prefix adders in place of the ripple adders that synthesis otherwise makes, the complement accumulator, the
threshold copy, the third multiplier part and the register copies.

At 8.33 ns with 0.25 ns of uncertainty and 5% derating, the unit alone has +1.78 ns of setup slack after synthesis
with unbuffered fanout and +2.42 ns after buffering, with an ideal clock and no wires. The critical path is a 16 x 6
part of the multiplier. In a trial placement of the block (global placement, timing repair, estimated wires) its worst
endpoint had +0.76 ns, on the same path. Placement costs about 2 ns on most paths of the unit and about 4 ns on the
classification, which ends at the product word, because the unit's cells spread towards the units it talks to.

Verification
------------

The unit testbench drives ``parameter_unit`` with vectors from ``model.parameters`` and gates the clock as
``klodzko`` does. It checks every word, ``param_first``, ``param_last`` and ``promote`` against the model, that every
strobe lasts one cycle, that the delay stays within its bounds and that the clock gate closes after the last word.
It raises ``freeze`` for 1 to 40 cycles after a third of the words, and keeps the active and pending threshold sets
the way ``config_regs`` does. The vectors are:

* zero trace, zero total, all-negative eigenvalues, and the largest eigenvalues and trace
* three equal eigenvalues, one dominant eigenvalue with 0, 1 and small partners
* rows of ``V`` at magnitude 0, exactly 1, just below and above 1, at the fold, and with parts of -2^17
* 60 first products against pending sets placed on and one code either side of their own entropy, alpha and
  anisotropy codes, and first products with no pending set
* 3,000 random results 15 to 120 cycles apart, with random flags, pending sets and promotions

``tests/units/parameter/run.sh`` generates the vectors, checks the three tables against their error bounds, lints the
RTL and runs the bench in about ten seconds from a clean build. The last run checked 3,445 words with 57
promotions and 1,159 freezes, and all matched. We also put 17 single faults into a copy of the RTL, one at a time: a
table entry, the alignment of the multiplier parts, the trial subtraction of a divider, a normalizer stage, the sort,
a zone comparison, the promotion condition, the late eigenvalue, the frame restart, a span digit, the entropy limit,
the first term of the entropy sum and of the alpha sum, the divisor of a zero total, the magnitude limit of ``V``,
the zero-span flag and one slope of the square root table, changed by one LSB. Each of them failed the bench.

Not covered here are the unit inside ``klodzko``, gate-level simulation and timing after clock tree synthesis and
routing.
