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
1000        chain       128.2 / -52.8  209.2 / 91.2   48.7 / -0.1   7.5 / -5.1   161
1000        back end    5.9 / -0.6     9.9 / -0.4     2.1 / -0.5    1.0 / -0.5   5
4000        chain       9.0 / -4.0     14.2 / 5.4     3.7 / -0.4    7.5 / -5.2   12
4000        back end    1.4 / -0.6     1.4 / -0.5     1.3 / -0.4    1.0 / -0.5   0
16000       chain       1.6 / -0.8     1.2 / -0.1     1.6 / -0.4    7.7 / -5.2   1
16000       back end    1.3 / -0.6     1.0 / -0.5     1.5 / -0.4    1.0 / -0.5   0
==========  ==========  =============  =============  ============  ===========  ========

The engine and parameter unit alone stay within 1.5 LSB of exact arithmetic on the 12-bit fields from an rms magnitude
of 4000 up. At 1000 the window sums are small enough that rounding the eigenvalues to whole sum units shows, mainly in
anisotropy. The span error of the back end is only the floor of the field.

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
