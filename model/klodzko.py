import math

import numpy as np

from . import engine, parameters
from .frontend import LINE_PIXELS, box_sum, front_end, pack_pixel, unpack_pixels

RESET_COEFFICIENTS = tuple((0x2000, 0) if r == c else (0, 0) for r in range(4) for c in range(4))
RESET_THRESHOLDS = (2048, 3686, 1934, 2162, 1820, 2276, 2503, 2048)


# FIXED-POINT CHAIN

def window_tag(trace, last, first, saturation, border):
    return (int(trace) << 4) | (int(last) << 3) | (int(first) << 2) | (int(saturation) << 1) | int(border)


def scene_products(pixels, coef, thresholds):
    """(word, first, last) for every pixel of one scene, in raster order."""
    windows = front_end(pixels, coef)
    lambdas, v_rows = engine.decompose_batch(windows.sums)

    products = []
    for index in range(len(windows.sums)):
        v_row = [tuple(pair) for pair in v_rows[index].tolist()]
        tag = window_tag(windows.trace[index], windows.last[index], windows.first[index],
                         windows.saturation[index], windows.border[index])
        word = parameters.product_word(lambdas[index].tolist(), v_row, tag, thresholds)
        products.append((word, int(windows.first[index]), int(windows.last[index])))
    return products


def product_fields(word):
    return {
        "entropy": (word >> 52) & 0xFFF,
        "anisotropy": (word >> 40) & 0xFFF,
        "alpha": (word >> 28) & 0xFFF,
        "span": (word >> 8) & 0xFFFFF,
        "class": (word >> 4) & 0xF,
        "scene_start": (word >> 3) & 1,
        "saturation": (word >> 2) & 1,
        "zero_span": (word >> 1) & 1,
        "border": word & 1,
    }


def zone(entropy, alpha, thresholds):
    """H/alpha zone from entropy and alpha in 12-bit code units (floats are allowed)."""
    entropy_low, entropy_high, alpha_low_1, alpha_low_2, alpha_mid_1, alpha_mid_2, alpha_high = thresholds[:7]
    if entropy < entropy_low:
        return 0 if alpha < alpha_low_1 else 1 if alpha < alpha_low_2 else 2
    if entropy < entropy_high:
        return 3 if alpha < alpha_mid_1 else 4 if alpha < alpha_mid_2 else 5
    return 6 if alpha < alpha_high else 7


# FLOATING-POINT REFERENCE

def reference_windows(pixels, coef):
    """Window sums of T as (N, 3, 3) complex matrices, with no rounding or saturation, at the 2^-16 term scale."""
    channels = unpack_pixels(pixels).astype(float)
    x = channels[:, :, 0] + 1j * channels[:, :, 1]
    pairs = np.asarray(coef, dtype=float).reshape(4, 4, 2)
    matrix = (pairs[:, :, 0] + 1j * pairs[:, :, 1]) / 2.0 ** 13
    y = x @ matrix.T

    pauli = np.stack((y[:, 0] + y[:, 3], y[:, 0] - y[:, 3], y[:, 1] + y[:, 2]), axis=1)
    terms = pauli[:, :, None] * pauli[:, None, :].conj() / 2.0 ** 17

    lines = len(pixels) // LINE_PIXELS
    shaped = terms.reshape(lines, LINE_PIXELS, 3, 3)
    sums = box_sum(shaped.real) + 1j * box_sum(shaped.imag)
    return sums.reshape(-1, 3, 3)


def sums_to_matrices(sums):
    """Integer window sums (N, 9) in term order, off-diagonal terms at half scale, to (N, 3, 3) Hermitian matrices."""
    sums = np.array(sums, dtype=float)
    sums[:, 3:] *= engine.OFF_DIAGONAL_GAIN
    matrices = np.zeros((len(sums), 3, 3), dtype=complex)
    for t in range(3):
        matrices[:, t, t] = sums[:, t]
    for (p, q), t in (((0, 1), 3), ((0, 2), 5), ((1, 2), 7)):
        matrices[:, p, q] = sums[:, t] + 1j * sums[:, t + 1]
        matrices[:, q, p] = sums[:, t] - 1j * sums[:, t + 1]
    return matrices


def reference_parameters(matrices):
    """Entropy, anisotropy and alpha as fractions and span as mean trace, from window sums of T."""
    eigenvalues, eigenvectors = np.linalg.eigh(matrices)
    eigenvalues = np.clip(eigenvalues[:, ::-1], 0.0, None)
    first_row = np.abs(eigenvectors[:, 0, ::-1])
    total = eigenvalues.sum(axis=1)
    live = total > 0

    probability = np.zeros_like(eigenvalues)
    probability[live] = eigenvalues[live] / total[live, None]
    logs = np.log(np.where(probability > 0, probability, 1.0)) / math.log(3.0)
    entropy = -(probability * logs).sum(axis=1)

    pair = eigenvalues[:, 1] + eigenvalues[:, 2]
    anisotropy = np.zeros(len(matrices))
    anisotropy[pair > 0] = (eigenvalues[pair > 0, 1] - eigenvalues[pair > 0, 2]) / pair[pair > 0]

    alpha = (probability * np.arccos(np.clip(first_row, 0.0, 1.0))).sum(axis=1) / (math.pi / 2)

    return {
        "entropy": entropy,
        "anisotropy": anisotropy,
        "alpha": alpha,
        "span": np.trace(matrices, axis1=1, axis2=2).real / 49.0,
    }


# TEST SCENES

def random_scene(lines, amplitude, seed):
    """Speckled scene of rms channel magnitude `amplitude`, with surface, dihedral and volume powers that drift."""
    generator = np.random.default_rng(seed)
    count = lines * LINE_PIXELS
    column = np.tile(np.arange(LINE_PIXELS), lines)
    row = np.repeat(np.arange(lines), LINE_PIXELS)
    phase = 2 * math.pi * (column / LINE_PIXELS + row / lines / 3)
    powers = np.stack([1.0 + np.cos(phase + shift) for shift in (0.0, 2.1, 4.2)], axis=1) + 0.05

    weights = generator.standard_normal((count, 3)) + 1j * generator.standard_normal((count, 3))
    weights *= np.sqrt(powers)
    surface, dihedral, volume = weights[:, 0], weights[:, 1], weights[:, 2]
    channels = np.stack((surface + dihedral, volume, volume, surface - dihedral), axis=1)
    channels *= amplitude / np.sqrt(np.mean(np.abs(channels) ** 2))

    parts = np.clip(np.rint(np.stack((channels.real, channels.imag), axis=2)), -32768, 32767).astype(int)
    return [pack_pixel(pixel) for pixel in parts.tolist()]


# PRECISION OF THE FIXED-POINT CHAIN

def precision_summary(pixels, coef, thresholds):
    """Errors of the product words against the float reference, in LSB of each field."""
    products = scene_products(pixels, coef, thresholds)
    fields = {name: np.array([product_fields(word)[name] for word, _, _ in products])
              for name in ("entropy", "anisotropy", "alpha", "span", "class")}
    exact_sums = front_end(pixels, coef).sums

    summary = {}
    for source, matrices in (("chain", reference_windows(pixels, coef)), ("back end", sums_to_matrices(exact_sums))):
        reference = reference_parameters(matrices)
        errors = {}
        for name in ("entropy", "anisotropy", "alpha"):
            ideal = np.minimum(reference[name] * 4096, 4095)
            errors[name] = fields[name] - ideal
        errors["span"] = fields["span"] - 4 * reference["span"]

        entropy_code = reference["entropy"] * 4096
        alpha_code = reference["alpha"] * 4096
        classes = np.array([(int(a >= thresholds[7]) << 3) | zone(h, al, thresholds)
                            for h, a, al in zip(entropy_code, reference["anisotropy"] * 4096, alpha_code)])
        summary[source] = {
            "max": {name: float(np.abs(error).max()) for name, error in errors.items()},
            "mean": {name: float(error.mean()) for name, error in errors.items()},
            "class_mismatches": int((classes != fields["class"]).sum()),
            "windows": len(products),
        }
    return summary


def main():
    lines = 8
    print("amplitude  source    entropy      anisotropy   alpha        span         class")
    for amplitude in (1000, 4000, 16000):
        pixels = random_scene(lines, amplitude, seed=amplitude)
        summary = precision_summary(pixels, RESET_COEFFICIENTS, RESET_THRESHOLDS)
        for source, figures in summary.items():
            cells = [f"{figures['max'][name]:5.1f}/{figures['mean'][name]:+5.1f}"
                     for name in ("entropy", "anisotropy", "alpha", "span")]
            print(f"{amplitude:9d}  {source:8s}  " + "  ".join(f"{cell:11s}" for cell in cells)
                  + f"  {figures['class_mismatches']}/{figures['windows']}")


if __name__ == "__main__":
    main()
