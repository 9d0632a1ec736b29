from dataclasses import dataclass

import numpy as np

LINE_PIXELS = 512
HALF_WINDOW = 3
CHANNELS = ("HH", "HV", "VH", "VV")
TERMS = ("T11", "T22", "T33", "Re T12", "Im T12", "Re T13", "Im T13", "Re T23", "Im T23")

COEFFICIENT_FRACTION_BITS = 13
COHERENCY_SHIFT = 17            # diagonal terms; off-diagonal terms are kept at half that scale
OFF_DIAGONAL_SHIFT = COHERENCY_SHIFT + 1
DIAGONAL_CLAMP = 65535
OFF_DIAGONAL_CLAMPS = (-32768, 32767)


# SATURATION

def sat16(value):
    return np.clip(value, -32768, 32767)


def satu16(value):
    return np.clip(value, 0, 65535)


# PIXEL WORDS

def pack_pixel(channels):
    """Pack four (I, Q) pairs in the order HH, HV, VH, VV into a 128-bit pixel word."""
    word = 0
    for in_phase, quadrature in channels:
        for part in (in_phase, quadrature):
            if not -32768 <= part <= 32767:
                raise ValueError(f"channel part {part} does not fit 16 bits")
            word = (word << 16) | (part & 0xFFFF)
    return word


def unpack_pixels(pixels):
    """Pixel words to an (N, 4, 2) int64 array of signed (I, Q) parts."""
    fields = np.array([[(int(word) >> (112 - 16 * k)) & 0xFFFF for k in range(8)] for word in pixels],
                      dtype=np.int64).reshape(-1, 8)
    return ((fields ^ 0x8000) - 0x8000).reshape(-1, 4, 2)


# CALIBRATION

def calibrate(channels, coef):
    """Apply the 4x4 complex matrix to (N, 4, 2) channels; coef is 16 (re, im) pairs, row-major."""
    matrix = np.asarray(coef, dtype=np.int64).reshape(4, 4, 2)
    real, imaginary = matrix[:, :, 0].T, matrix[:, :, 1].T
    x_re, x_im = channels[:, :, 0], channels[:, :, 1]

    acc_re = x_re @ real - x_im @ imaginary
    acc_im = x_im @ real + x_re @ imaginary

    calibrated = np.empty_like(channels)
    calibrated[:, :, 0] = sat16(acc_re >> COEFFICIENT_FRACTION_BITS)
    calibrated[:, :, 1] = sat16(acc_im >> COEFFICIENT_FRACTION_BITS)
    return calibrated


# COHERENCY

def _cross(a_re, a_im, b_re, b_im):
    # Rounded half up, so that the coarser off-diagonal step adds no bias
    half = 1 << (OFF_DIAGONAL_SHIFT - 1)
    real = sat16((a_re * b_re + a_im * b_im + half) >> OFF_DIAGONAL_SHIFT)
    imaginary = sat16((a_im * b_re - a_re * b_im + half) >> OFF_DIAGONAL_SHIFT)
    return real, imaginary


def coherency(calibrated):
    """Nine coherency terms (N, 9) in term order, off-diagonal terms at half scale, and a per-pixel clamp flag (N,)."""
    hh, hv, vh, vv = (calibrated[:, k, :] for k in range(4))
    a1 = hh + vv
    a2 = hh - vv
    a3 = hv + vh

    terms = np.empty((len(calibrated), 9), dtype=np.int64)
    for t, a in enumerate((a1, a2, a3)):
        terms[:, t] = satu16((a[:, 0] * a[:, 0] + a[:, 1] * a[:, 1]) >> COHERENCY_SHIFT)
    terms[:, 3], terms[:, 4] = _cross(a1[:, 0], a1[:, 1], a2[:, 0], a2[:, 1])
    terms[:, 5], terms[:, 6] = _cross(a1[:, 0], a1[:, 1], a3[:, 0], a3[:, 1])
    terms[:, 7], terms[:, 8] = _cross(a2[:, 0], a2[:, 1], a3[:, 0], a3[:, 1])

    clamped = (terms[:, :3] == DIAGONAL_CLAMP).any(axis=1)
    clamped |= np.isin(terms[:, 3:], OFF_DIAGONAL_CLAMPS).any(axis=1)
    return terms, clamped


# WINDOWS

def box_sum(values):
    """7x7 sums over the first two axes of an array, with everything outside it taken as zero."""
    padding = ((HALF_WINDOW, HALF_WINDOW),) * 2 + ((0, 0),) * (values.ndim - 2)
    summed = np.pad(values, padding)
    span = 2 * HALF_WINDOW + 1
    for axis in (0, 1):
        cumulative = np.cumsum(summed, axis=axis)
        leading = np.zeros_like(np.take(cumulative, [0], axis=axis))
        cumulative = np.concatenate((leading, cumulative), axis=axis)
        length = cumulative.shape[axis]
        summed = (np.take(cumulative, range(span, length), axis=axis)
                  - np.take(cumulative, range(0, length - span), axis=axis))
    return summed


@dataclass
class Windows:
    sums: np.ndarray        # (N, 9) int64, term order
    trace: np.ndarray       # (N,) T11 + T22 + T33
    border: np.ndarray      # (N,) bool
    saturation: np.ndarray  # (N,) bool
    first: np.ndarray       # (N,) bool
    last: np.ndarray        # (N,) bool


def scene_windows(terms, clamped):
    """Window sums and flags of a scene, in raster order, from its per-pixel terms and clamp flags."""
    if len(terms) == 0 or len(terms) % LINE_PIXELS:
        raise ValueError(f"a scene is a whole number of {LINE_PIXELS}-pixel lines, not {len(terms)} pixels")
    lines = len(terms) // LINE_PIXELS

    sums = box_sum(terms.reshape(lines, LINE_PIXELS, 9)).reshape(-1, 9)
    clamps_in_window = box_sum(clamped.reshape(lines, LINE_PIXELS).astype(np.int64)).reshape(-1)

    row = np.repeat(np.arange(lines), LINE_PIXELS)
    column = np.tile(np.arange(LINE_PIXELS), lines)
    row_inside = (row >= HALF_WINDOW) & (row < lines - HALF_WINDOW)
    column_inside = (column >= HALF_WINDOW) & (column < LINE_PIXELS - HALF_WINDOW)

    return Windows(sums=sums,
                   trace=sums[:, 0] + sums[:, 1] + sums[:, 2],
                   border=~(row_inside & column_inside),
                   saturation=clamps_in_window > 0,
                   first=(row == 0) & (column == 0),
                   last=(row == lines - 1) & (column == LINE_PIXELS - 1))


# WHOLE FRONT END

def front_end(pixels, coef):
    """Window sums and flags for every pixel of a scene given as 128-bit words in raster order."""
    terms, clamped = coherency(calibrate(unpack_pixels(pixels), coef))
    return scene_windows(terms, clamped)
