Reference model
===============

The reference model turns one scene of pixel words into the product words that ``klodzko`` must return for it, bit
for bit. It is plain Python with numpy, and the testbench compares every ``prod_data`` word, ``prod_first`` and
``prod_last`` against it. The front end (calibration, coherency, line buffer and boxcar) is modelled here. The rotation
engine and the parameter unit are modelled in ``model.engine`` and ``model.parameters``, whose arithmetic is
described in their own notes. The model hands the scene's window sums to the engine in one batch and forms each product
word with the parameter unit's ``product_word``.

Structure
---------

=====================  =============================================================================================
Module                 Contents
=====================  =============================================================================================
``model.frontend``     ``sat16``, ``satu16``, pixel packing, ``calibrate``, ``coherency``, ``scene_windows`` and
                       ``front_end``, all vectorized over a scene
``model.engine``       ``decompose(sums)`` gives the three eigenvalues and the first row of ``V``, and
                       ``decompose_batch`` does the same for a whole scene, bit for bit
``model.parameters``   ``product_word(lambdas, v_row, tag, thresholds)`` gives the 64-bit product word
``model.klodzko``      ``scene_products``, reset values, field decoding, the floating-point reference and the
                       precision summary
``model.test_model``   pytest cases worked by hand
=====================  =============================================================================================

A scene is given as a list of 128-bit pixel words in raster order, a whole number of 512-pixel lines. The call is::

    from model import klodzko
    products = klodzko.scene_products(pixels, klodzko.RESET_COEFFICIENTS, klodzko.RESET_THRESHOLDS)

It returns one ``(word, first, last)`` tuple per pixel in the same order. Coefficients are 16 ``(re, im)`` pairs in
the order of registers 0x10 to 0x1F, and thresholds are the eight 12-bit codes of registers 0x20 to 0x27.
``pack_pixel`` builds a pixel word from four ``(I, Q)`` pairs in the order HH, HV, VH, VV.

The model covers exactly one scene with one configuration. The testbench applies the configuration rules of the
interface note itself: it calls ``scene_products`` once per scene with the coefficient set copied at that scene's
first pixel and the threshold set promoted at its first product. Framing errors, orphan pixels, resets and
back-pressure are not modelled, because none of them changes a product word.

Fixed-point chain
-----------------

==============  =======================================================  ===================  ================
Stage           Operation                                                Result               Rounding
==============  =======================================================  ===================  ================
Calibration     ``y_r = sum_c C_rc x_c``, Q2.13 coefficients             16-bit I and Q       floor, ``sat16``
Pauli vector    ``a1 = HH + VV``, ``a2 = HH - VV``, ``a3 = HV + VH``     17-bit I and Q       exact
Coherency       ``a a^H`` shifted right by 17 (diagonal) or 18           three unsigned and   floor, ``satu16``
                (off-diagonal)                                           six signed 16-bit    or half up, ``sat16``
Window          7x7 sum, zero outside the scene and columns 0 to 511     22 bits              exact
Trace           ``T11 + T22 + T33`` of the window                        24 bits              exact
Engine          off-diagonal sums doubled, three Jacobi sweeps           eigenvalues, ``V``   engine note
Parameters      entropy, anisotropy, alpha, span, class                  64-bit word          parameter note
==============  =======================================================  ===================  ================

Shifting by 17 puts the diagonal of ``T = a a^H / 2`` at a scale of ``2^-16``. The off-diagonal terms are shifted by
18, so they sit at half that scale, and are rounded half up so that the coarser step adds no bias. An off-diagonal term
can be as large as the diagonal ones (``|T_pq| <= sqrt(T_pp T_qq)``), and at half scale it fits its signed 16 bits
wherever the diagonal terms fit theirs. The window sums keep both scales, and ``engine.decompose`` doubles the
off-diagonal sums before it normalizes them, which can need one bit more than the 22-bit sum format. A pixel whose four
channels are all -32768 gives ``T11 = T33 = 65535`` and ``Re T13 = 32767``, both clamped, and a 45-degree dipole with
``T11 = T33 = 50001`` gives ``Re T13 = 25001`` instead of a clamped 32767. The largest trace a pixel can reach is therefore 131070, not three times
65535, because ``|a1|^2 + |a2|^2 = 2 (|HH|^2 + |VV|^2)`` cannot put both ``T11`` and ``T22`` at full scale. The
largest span field that pixels can produce is 524280, and the 20-bit field holds the 786420 of a trace sum of
3 x 49 x 65535 as well.

A pixel counts as clamped when any of its terms equals its clamp value (65535 on the diagonal, 32767 or -32768 off
it), whether or not saturation actually cut it. At half scale an off-diagonal term reaches 32767 only next to a
diagonal term of at least 65534, and -32768 cannot be reached. The saturation flag of a window is the OR over its in-scene pixels.

Error against floating point
----------------------------

``reference_windows`` repeats the front end in double precision, with no floor and no saturation, and
``reference_parameters`` takes the eigenvalues and eigenvectors with ``numpy.linalg.eigh``. ``precision_summary``
compares the product fields with the reference in two ways: from the pixels (the whole chain) and from the model's own
integer window sums (engine and parameter unit alone). ``python3 -m model.klodzko`` prints the table below. Each scene
has eight lines of speckle (4096 windows) whose surface, dihedral and volume powers drift across it, at the given rms
channel magnitude in counts, with reset coefficients and thresholds. Figures are the largest and the mean error in LSB
of each field (1/4096 for entropy, anisotropy and alpha, 1/4 of a term unit for span), and the number of windows
whose class differs from the class of the reference values.

==========  ==========  =============  =============  ============  ===========  ========
rms         Compared    Entropy        Anisotropy     Alpha         Span         Class
==========  ==========  =============  =============  ============  ===========  ========
1000        chain       128.2 / -52.7  208.7 / 91.1   49.7 / -0.0   7.5 / -5.1   162
1000        back end    1.4 / -0.6     1.0 / -0.5     1.3 / -0.5    1.0 / -0.5   0
4000        chain       9.0 / -4.0     14.3 / 5.4     3.7 / -0.4    7.5 / -5.2   12
4000        back end    1.3 / -0.6     1.0 / -0.5     1.5 / -0.5    1.0 / -0.5   0
16000       chain       1.6 / -0.8     1.2 / -0.1     1.6 / -0.5    7.7 / -5.2   1
16000       back end    1.3 / -0.6     1.0 / -0.5     1.5 / -0.5    1.0 / -0.5   0
==========  ==========  =============  =============  ============  ===========  ========

On these scenes the engine and parameter unit alone stay within 1.5 LSB of exact arithmetic on the 12-bit fields at
every level, and no window changes class. The span error of the back end is only the floor of the field.

Windows dominated by one scatterer are less accurate, because alpha near zero and anisotropy between two small
eigenvalues are badly conditioned. We measured them with ``precision_summary`` on eight-line scenes of surface speckle
with ``HH = s + d``, ``VV = s - d`` and ``HV = VH = v``, with reset coefficients and thresholds. For seed ``n`` the
parts of ``s``, then ``d``, then ``v`` are 4096 by 2 arrays of ``numpy.random.default_rng(n).standard_normal``, ``d``
and ``v`` times a fixed fraction, all times 12000, and the channels are rounded. Each row covers seeds 1 to 200. The
table gives the largest back-end errors of those 200 scenes in LSB, and the range of class changes in a scene.

==================  =========  ==========  =======  ================
``d``, ``v`` of s   Entropy    Anisotropy  Alpha    Class changes
==================  =========  ==========  =======  ================
0.3%                0.3        4095        17.6     0 or 1
1%                  1.3        131.8       16.9     7 to 29
3%                  1.4        4.6         20.4     0 to 2
10%                 1.7        1.2         19.6     0
30%                 1.5        1.0         14.3     0 to 4
==================  =========  ==========  =======  ================

These are the largest errors of the scenes measured, not bounds, and other scenes of the same kind exceed them by a few
codes and class changes. Seeds 61 to 200 exceeded the figures of seeds 1 to 60 by up to 0.1 codes of entropy, 0.5 of
anisotropy, 2.1 of alpha and one class change.

Alpha near zero goes as ``sqrt(1 - |v|^2)`` (parameter note, Accuracy), so a small error of ``|V_11|`` moves it by
many codes. A window with sums ``T11 = 287106``, ``T22 = 0``, ``T33 = 10211`` and no off-diagonal sum has the unit
vectors as eigenvectors and a mean alpha of exactly 10211 / 297317 of 90 degrees, 140.67 codes, but ``V_11`` leaves
the engine as (-65326, 5238), about 1e-5 short of one in its square, and the product gives 148. The anisotropy error
comes from the two smaller eigenvalues, whose error is the engine's error relative to the trace. At 1% they lie near
3e-5 and 7e-5 of the trace, and their ratio is off by up to 132 codes.

Where both smaller eigenvalues lie within the engine's error of zero, anisotropy is not defined by the arithmetic. It
can then be off by up to 4095 codes, which can change the class. At 0.3% the front end floors the diagonal terms of
``d`` and ``v`` to zero in nearly every pixel, but not ``T12`` and ``T13``, whose half-scale terms are rounded half up.
Such a window's matrix has one eigenvalue of exactly zero and one slightly negative besides the large one, and the
engine returns those two as small values of either sign. Where the larger comes out positive, the product gives
anisotropy 4095 and class 8 where the reference gives 0 and class 0. The sums (380991, 0, 0, 105, 40, -54, -121, 0, 0),
for example, have the exact eigenvalues 380991.32, 0 and -0.32, and ``engine.decompose`` gives (3047931, 1, -3). This
happened in 8 of the 819,200 windows of the 0.3% row. They account for the row's anisotropy figure and all its class
changes, and every other window of the row has the reference's anisotropy. A one-line scene that repeats seven pixels
drawn the same way puts the sums (80922, 0, 0, -23, -7, -30, -4, 0, 0) in every interior window, and the engine's
(2589507, 1, -4) gives anisotropy 4095 and class 8 in all 506 of them.

No requirement sets these figures, and the chain's errors, which the front end dominates, are larger.

The front end is the larger source. The shift by 17 floors every diagonal term of every pixel, which drops half an LSB
from each on average, so the span reads low by about 5 LSB and the small eigenvalues shrink, which lowers entropy and
raises anisotropy. The effect grows as the signal falls. The mean diagonal term of a pixel is about 20 at an rms
magnitude of 1000, 325 at 4000 and 5000 at 16000, and at 1000 entropy is off by up to 128 LSB. The off-diagonal step
is two diagonal units, but rounding it half up leaves it without bias, and the chain errors are below those of the
earlier design, which floored every term at one scale (176, 579 and 99 LSB on entropy, anisotropy and alpha at 1000,
12.1, 24.9 and 7.5 at 4000).

We keep the floor on the diagonal because the span and the trace are defined by it. A weak scene can be brought up by
the calibration coefficients, which allow a gain of almost four. The 1000 scene with all four diagonal coefficients at
0x7FFF gives errors of 10.0, 15.3 and 4.1 LSB on entropy, anisotropy and alpha, close to the 4000 scene. The gain must
leave headroom for the strongest pixels, since calibration saturates at 16 bits.

A 45-degree dipole (all four channels 28622 + 28622j, ``T11 = T33 = 50001``) shows why the off-diagonal scale matters.
With every term at one scale ``Re T13`` clamped at 32767, the window's eigenvalues read 82768, 17234 and 0 per pixel
instead of 100002, 0 and 0, and the product gave entropy 1713 (0.42), anisotropy 4095 and class 9 where the floating
point reference gives 0, 0 and class 1. At half scale the model gives entropy 0, anisotropy 0, alpha 2048 and class 1.

Tests
-----

``python3 -m pytest model`` runs the cases in about two seconds. They cover:

* pixel packing and the reset values of the coefficient and threshold registers
* identity calibration, a complex coefficient, cross-channel rows, floor and saturation
* a hand-worked coherency matrix, the floor of the diagonal and the rounding of the off-diagonal terms, clamp
  detection at and just below the clamp values, and the 45-degree dipole at half scale
* the window of a single bright pixel, clipping at the strip edges with no wrap between lines, the border flag at
  scene and strip edges, the last three lines of a scene, the spread of the saturation flag, and the first and last
  flags
* the products of zero, uniform, full-scale and 45-degree dipole scenes, and the span of a trace sum of 3 x 49 x 65535
* the eigenvalues of the two matrices worked through the rotation engine in the design review (diagonal 2 with
  ``T12 = 1``, and diagonal 2 with ``T12 = T23 = 1``), a diagonal matrix, a window whose doubled off-diagonal sum
  needs 23 bits, and the batch engine against the single-window engine
* the whole chain and the back end against the floating-point reference within 4 LSB
