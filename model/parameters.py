import math

import numpy as np

# CONSTANTS

LOG3_OF_TWO = 41349  # round(2^16 / log2 3), one octave in log3 units of 2^-16
SPAN_LIMIT = 49 << 18  # the trace must stay below this for a 20-bit span quotient
WEIGHT_SHIFT = 9  # Q1.15 weight times a Q4.14 or Q1.14 factor, down to 2^-20 sums

# (base, slope) per segment, base and slope in units of 2^-16 (log3, arcsine factor) or 2^-15 (square root)

LOG3_TABLE = (
    (4, 1836), (1839, 1781), (3620, 1729), (5349, 1680), (7029, 1634), (8663, 1591), (10254, 1550), (11803, 1510),
    (13314, 1473), (14786, 1438), (16224, 1404), (17627, 1371), (18999, 1341), (20339, 1311), (21650, 1283), (22933, 1256),
    (24189, 1230), (25419, 1205), (26624, 1181), (27805, 1158), (28964, 1136), (30100, 1115), (31215, 1095), (32309, 1075),
    (33384, 1056), (34440, 1037), (35477, 1020), (36497, 1003), (37500, 986), (38486, 970), (39456, 954), (40410, 939),
)

SQRT_TABLE = (
    (32768, 508), (33277, 500), (33777, 493), (34270, 486), (34756, 479), (35236, 473), (35708, 467), (36175, 461),
    (36636, 455), (37091, 450), (37541, 444), (37985, 439), (38424, 434), (38858, 429), (39288, 425), (39712, 420),
    (40133, 416), (40549, 412), (40960, 408), (41368, 404), (41771, 400), (42171, 396), (42567, 392), (42959, 389),
    (43348, 385), (43734, 382), (44115, 379), (44494, 375), (44870, 372), (45242, 369), (45611, 366), (45978, 363),
    (46342, 719), (47060, 708), (47768, 697), (48465, 687), (49153, 678), (49831, 669), (50499, 660), (51160, 652),
    (51811, 644), (52455, 636), (53091, 628), (53719, 621), (54340, 614), (54954, 607), (55561, 601), (56162, 594),
    (56756, 588), (57344, 582), (57927, 576), (58503, 571), (59074, 565), (59639, 560), (60199, 555), (60754, 550),
    (61304, 545), (61849, 540), (62389, 536), (62924, 531), (63455, 527), (63982, 522), (64504, 518), (65022, 514),
)

ARCSINE_TABLE = (
    (41721, 220), (41942, 227), (42168, 234), (42402, 241), (42643, 249), (42892, 257), (43149, 266), (43415, 275),
    (43690, 286), (43975, 296), (44272, 308), (44580, 321), (44901, 335), (45236, 350), (45587, 367), (45954, 386),
    (46341, 0),
)


# FIXED-POINT STEPS

def normalize(value):
    """(mantissa, exponent) with the leading one of value at mantissa bit 15, low bits dropped; (0, 0) for zero."""
    if value == 0:
        return 0, 0
    exponent = value.bit_length() - 1
    if exponent <= 15:
        return value << (15 - exponent), exponent
    return value >> (exponent - 15), exponent


def interpolate(table, index, fraction):
    base, slope = table[index]
    return base + ((slope * fraction) >> 10)


def log3_code(value):
    """log3 of a positive integer in units of 2^-16, with its mantissa and exponent."""
    mantissa, exponent = normalize(value)
    logarithm = exponent * LOG3_OF_TWO + interpolate(LOG3_TABLE, (mantissa >> 10) & 31, mantissa & 1023)
    return logarithm, mantissa, exponent


def alpha_code(re, im):
    """arccos |re + j im| as a fraction of 90 degrees in units of 2^-14, for Q1.16 parts."""
    magnitude_re = abs(re)
    magnitude_im = abs(im)
    square = magnitude_re * magnitude_re + magnitude_im * magnitude_im
    if magnitude_re >= 1 << 16 or magnitude_im >= 1 << 16 or square >= 1 << 32:
        return 0

    # u = min(|v|^2, 1 - |v|^2) at 2^-32
    upper = square >= 1 << 31
    u = (1 << 32) - square if upper else square

    # u = 0 gives root 32768 and exponent 0, and the shift by 33 clears the product
    factor = interpolate(ARCSINE_TABLE, u >> 27, ((u >> 19) & 255) << 2)
    mantissa, exponent = normalize(u)
    root = interpolate(SQRT_TABLE, ((exponent & 1) << 5) | ((mantissa >> 10) & 31), mantissa & 1023)
    angle = (root * factor) >> (33 - (exponent >> 1))

    return angle if upper else (1 << 14) - angle


def quotient_code(numerator, divisor):
    """floor(numerator * 2^7 / divisor) by a 13-step restoring division, limited to 4095."""
    dividend = numerator << 7
    assert dividend < divisor << 13, "quotient needs more than 13 bits"
    return min(dividend // divisor, 4095)


def zone(entropy, alpha, thresholds):
    entropy_low, entropy_high, alpha_low_1, alpha_low_2, alpha_mid_1, alpha_mid_2, alpha_high = thresholds[:7]
    if entropy < entropy_low:
        return 0 if alpha < alpha_low_1 else 1 if alpha < alpha_low_2 else 2
    if entropy < entropy_high:
        return 3 if alpha < alpha_mid_1 else 4 if alpha < alpha_mid_2 else 5
    return 6 if alpha < alpha_high else 7


# PRODUCT WORD

def product_fields(lambdas, v_row, tag):
    """Entropy, anisotropy, alpha and span codes of one engine result, before classification."""
    trace = tag >> 4
    assert 0 <= trace < SPAN_LIMIT, "trace beyond the reach of three 16-bit diagonals summed over 49 pixels"
    assert all(-(1 << 24) <= value < 1 << 24 for value in lambdas)
    assert all(-(1 << 17) <= part < 1 << 17 for pair in v_row for part in pair)

    clamped = [max(int(value), 0) for value in lambdas]
    total = sum(clamped)
    total_log, total_mantissa, total_exponent = log3_code(total)

    # entropy and alpha sums at 2^-20, each term scaled by 2^-d to the exponent of the total
    entropy_sum = 0
    alpha_sum = 0
    for value, (re, im) in zip(clamped, v_row):
        logarithm, weight, exponent = log3_code(value)
        shift = WEIGHT_SHIFT + total_exponent - exponent
        difference = (total_log - logarithm) >> 2
        assert 0 <= difference < 1 << 18, "log3 is monotone and the total is under 3^16 times any eigenvalue"
        entropy_sum += (weight * difference) >> shift
        alpha_sum += (weight * alpha_code(int(re), int(im))) >> shift

    divisor = total_mantissa if total else 0xFFFF
    entropy = quotient_code(entropy_sum, divisor)
    alpha = quotient_code(alpha_sum, divisor)

    ordered = sorted(clamped, reverse=True)
    pair = ordered[1] + ordered[2]
    anisotropy = min(((ordered[1] - ordered[2]) << 12) // pair, 4095) if pair else 0

    if trace == 0:
        entropy = anisotropy = alpha = 0
    return {"entropy": entropy, "anisotropy": anisotropy, "alpha": alpha, "span": (4 * trace) // 49}


def product_word(lambdas, v_row, tag, thresholds):
    """64-bit product word of one engine result, classified with the given eight thresholds."""
    fields = product_fields(lambdas, v_row, tag)
    anisotropic = int(fields["anisotropy"] >= thresholds[7])
    group = (anisotropic << 3) | zone(fields["entropy"], fields["alpha"], thresholds)
    flags = (((tag >> 2) & 1) << 3) | (((tag >> 1) & 1) << 2) | (int((tag >> 4) == 0) << 1) | (tag & 1)
    return ((fields["entropy"] << 52) | (fields["anisotropy"] << 40) | (fields["alpha"] << 28)
            | (fields["span"] << 8) | (group << 4) | flags)


# FLOATING-POINT REFERENCE

def reference(lambdas, v_row, tag):
    """Entropy, anisotropy and alpha as fractions and span in field units, in double precision."""
    clamped = np.maximum(np.asarray(lambdas, dtype=float), 0.0)
    total = clamped.sum()
    span = 4.0 * (tag >> 4) / 49.0
    if total == 0 or (tag >> 4) == 0:
        return {"entropy": 0.0, "anisotropy": 0.0, "alpha": 0.0, "span": span}

    probability = clamped / total
    live = probability > 0
    entropy = float(-(probability[live] * np.log(probability[live])).sum() / math.log(3.0))

    ordered = np.sort(clamped)[::-1]
    pair = ordered[1] + ordered[2]
    anisotropy = float((ordered[1] - ordered[2]) / pair) if pair > 0 else 0.0

    magnitude = np.array([math.hypot(re, im) / 65536.0 for re, im in v_row])
    alpha = float((probability * np.arccos(np.minimum(magnitude, 1.0))).sum() / (math.pi / 2))
    return {"entropy": entropy, "anisotropy": anisotropy, "alpha": alpha, "span": span}


# ERROR STUDY

def random_row(generator, concentrated):
    """First row of a random unitary matrix in Q1.16, or one that is nearly a unit vector."""
    if concentrated:
        row = np.zeros(3, dtype=complex)
        row[0] = np.exp(1j * generator.uniform(0, 2 * math.pi))
        row[1:] = 10.0 ** generator.uniform(-5, -1, 2) * np.exp(1j * generator.uniform(0, 2 * math.pi, 2))
        row = np.roll(row / np.linalg.norm(row), generator.integers(3))
    else:
        matrix = generator.standard_normal((3, 3)) + 1j * generator.standard_normal((3, 3))
        row = np.linalg.qr(matrix)[0][0]
    return [(int(round(value.real * 65536)), int(round(value.imag * 65536))) for value in row]


def random_lambdas(generator, kind):
    if kind == "uniform":
        values = generator.integers(0, 1 << 24, 3)
    elif kind == "log-uniform":
        values = 2.0 ** generator.uniform(0, 24, 3)
    elif kind == "dominant":
        values = [generator.integers(1 << 20, 1 << 24), generator.integers(0, 256), generator.integers(-64, 256)]
    elif kind == "equal":
        values = [generator.integers(1, 1 << 24)] * 3
    else:
        values = 2.0 ** generator.uniform(4, 24) * generator.dirichlet([1.0, 1.0, 1.0])
    return [int(value) for value in values]


KINDS = ("uniform", "log-uniform", "dominant", "equal", "mixed")


def error_study(count=20000, seed=1):
    """Code errors of the fixed-point fields against the reference, per eigenvalue kind and overall."""
    generator = np.random.default_rng(seed)
    errors = {kind: [] for kind in KINDS}
    for index in range(count):
        kind = KINDS[index % len(KINDS)]
        lambdas = random_lambdas(generator, kind)
        v_row = random_row(generator, generator.random() < 0.3)
        tag = max(sum(lambdas), 1) % SPAN_LIMIT << 4
        fields = product_fields(lambdas, v_row, tag)
        ideal = reference(lambdas, v_row, tag)
        errors[kind].append([fields[name] - min(ideal[name] * 4096, 4095)
                             for name in ("entropy", "anisotropy", "alpha")])

    summary = {}
    for kind, rows in list(errors.items()) + [("all", sum(errors.values(), []))]:
        table = np.asarray(rows)
        summary[kind] = {name: (float(table[:, column].min()), float(table[:, column].max()),
                                float(table[:, column].mean()), float(np.mean(np.abs(table[:, column]) < 1.0)))
                         for column, name in enumerate(("entropy", "anisotropy", "alpha"))}
    return summary


def table_errors():
    """Largest error of each table over every input that reaches it, in units of its last place."""
    worst = {}
    logs = [abs(interpolate(LOG3_TABLE, k, f) - math.log(1 + (k * 1024 + f) / 32768, 3) * 65536)
            for k in range(32) for f in range(1024)]
    worst["log3"] = max(logs)
    roots = []
    for k in range(64):
        for f in range(1024):
            mantissa = 32768 + ((k & 31) << 10) + f
            x = mantissa / 32768 * (2 if k >= 32 else 1)
            roots.append(abs(interpolate(SQRT_TABLE, k, f) - math.sqrt(x) * 32768))
    worst["sqrt"] = max(roots)
    arcs = []
    for k in range(16):
        for f in range(256):
            u = (k * 256 + f) / 8192
            exact = 2 / math.pi * (math.asin(math.sqrt(u)) / math.sqrt(u) if u else 1.0)
            arcs.append(abs(interpolate(ARCSINE_TABLE, k, f << 2) - exact * 65536))
    worst["arcsine"] = max(arcs)
    return worst


def main():
    print("table    largest error (LSB)")
    for name, value in table_errors().items():
        print(f"{name:8s} {value:6.2f}")
    print()
    print("kind          field        min     max    mean   |e|<1")
    for kind, figures in error_study().items():
        for name, (low, high, mean, within) in figures.items():
            print(f"{kind:12s}  {name:10s}  {low:6.2f}  {high:6.2f}  {mean:+6.3f}  {within:6.1%}")


if __name__ == "__main__":
    main()
