#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import parameters  # noqa: E402

RESET_THRESHOLDS = (2048, 3686, 1934, 2162, 1820, 2276, 2503, 2048)
RANDOM_COUNT = 3000
SEED = 7
LAST_TRACE = 49 * (1 << 18) - 1  # largest trace the 20-bit span takes
ARM_CLEARANCE = 4  # results between a first product and a later arming
TABLE_LIMITS = {"log3": 4.5, "sqrt": 2.5, "arcsine": 3.0}  # largest error of each table in its LSB

# Record, most significant field first:
# gap 8, arm 1, lambdas 75, v row 108, tag 28, pending thresholds 96, expected word 64, expected promote 1, pad 3


def tag_of(trace, last=0, first=0, saturation=0, border=0):
    return (trace << 4) | (last << 3) | (first << 2) | (saturation << 1) | border


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def pack_row(v_row):
    return pack([((re & 0x3FFFF) << 18) | (im & 0x3FFFF) for re, im in v_row], 36)


class Sequence:
    def __init__(self):
        self.records = []
        self.active = RESET_THRESHOLDS
        self.pending = None
        self.since_first = ARM_CLEARANCE

    def add(self, lambdas, v_row, tag, gap=15, pending=None):
        first = (tag >> 2) & 1
        if pending is not None:
            assert self.since_first >= ARM_CLEARANCE, "an earlier first product could still be in flight"
            self.pending = tuple(pending)

        promote = first and self.pending is not None
        used = self.pending if promote else self.active
        word = parameters.product_word(lambdas, v_row, tag, used)
        if promote:
            self.active = self.pending
            self.pending = None
        self.since_first = 0 if first else self.since_first + 1

        fields = [(gap, 8), (int(pending is not None), 1), (pack(lambdas, 25), 75), (pack_row(v_row), 108),
                  (tag, 28), (pack(pending or (0,) * 8, 12), 96), (word, 64), (int(promote), 1), (0, 3)]
        record = 0
        for value, width in fields:
            record = (record << width) | value
        self.records.append(record)

    def write(self, path):
        path.write_text("".join(f"{record:096x}\n" for record in self.records))


# DIRECTED CASES

UNIT = [(65536, 0), (0, 0), (0, 0)]
DIAGONAL = [(0, 65536), (-65536, 0), (0, -65536)]
MIXED_ROW = [(40000, -20000), (-30000, 10000), (5000, 35000)]


def directed(sequence):
    ordinary = tag_of(1000)

    # zero span and zero total
    sequence.add([5000, 3000, 100], MIXED_ROW, tag_of(0, border=1))
    sequence.add([-5, -1, 0], MIXED_ROW, tag_of(77))
    sequence.add([0, 0, 0], UNIT, tag_of(0, saturation=1))

    # equal eigenvalues, one dominant eigenvalue, clamping, extremes
    for value in (1, 2, 3, 4096, 65535, (1 << 24) - 1):
        sequence.add([value] * 3, MIXED_ROW, ordinary)
    for small in ((0, 0), (1, 0), (1, 1), (255, -3), (-1 << 24, -1)):
        sequence.add([(1 << 24) - 1, small[0], small[1]], MIXED_ROW, ordinary)
        sequence.add([small[0], 12345, small[1]], UNIT, ordinary)
    sequence.add([-(1 << 24), -(1 << 24), -(1 << 24)], UNIT, ordinary)

    # |V| at 0, at and above 1, and close to the fold at 1/2
    rows = [
        UNIT, DIAGONAL, [(0, 0)] * 3, [(65535, 0), (0, 65535), (46341, 46341)],
        [(65535, 300), (300, -65535), (-65535, -1)], [(131071, 0), (-131072, 5), (0, -131072)],
        [(65536, 1), (1, -65536), (-65536, -65536)], [(46341, 0), (46340, 0), (32768, 32768)],
        [(1, 0), (0, -1), (2, 2)], [(92681, 0), (0, 65537), (-65537, 0)],
    ]
    for row in rows:
        sequence.add([900000, 300000, 5000], row, ordinary)
        sequence.add([7, 7, 7], row, ordinary)

    # span limits
    for trace in (1, 48, 49, 9633645, LAST_TRACE):
        sequence.add([123456, 2345, 67], MIXED_ROW, tag_of(trace, last=1))

    # flags one at a time
    for flag in range(4):
        sequence.add([50000, 20000, 1000], MIXED_ROW, (1000 << 4) | (1 << flag))


def threshold_edges(sequence, generator):
    """First products classified against pending sets placed on and beside their own codes."""
    for case in range(60):
        lambdas = parameters.random_lambdas(generator, parameters.KINDS[case % len(parameters.KINDS)])
        v_row = parameters.random_row(generator, case % 3 == 0)
        tag = tag_of(int(generator.integers(1, LAST_TRACE)), first=1)
        fields = parameters.product_fields(lambdas, v_row, tag)
        entropy, anisotropy, alpha = fields["entropy"], fields["anisotropy"], fields["alpha"]
        offset = [0, 1, -1][case % 3]

        def near(code):
            return min(4095, max(0, code + offset))
        pending = [int(value) for value in generator.integers(0, 4096, 8)]
        if case % 2:
            pending[0] = near(entropy)
        else:
            pending[0] = int(generator.integers(0, entropy + 1))
            pending[1] = near(entropy)
        for index in (2, 3, 4, 5, 6):
            if generator.random() < 0.5:
                pending[index] = near(alpha)
        pending[7] = near(anisotropy)

        for _ in range(ARM_CLEARANCE):
            sequence.add(parameters.random_lambdas(generator, "mixed"), parameters.random_row(generator, False),
                         tag_of(int(generator.integers(0, 5000))))
        if case % 5 == 4:
            sequence.add(lambdas, v_row, tag)
        else:
            sequence.add(lambdas, v_row, tag_of(5, first=0), pending=pending)
            for _ in range(case % 3):
                sequence.add(parameters.random_lambdas(generator, "dominant"), v_row, tag_of(9))
            sequence.add(lambdas, v_row, tag)


def random_results(sequence, generator):
    for index in range(RANDOM_COUNT):
        kind = parameters.KINDS[index % len(parameters.KINDS)]
        lambdas = parameters.random_lambdas(generator, kind)
        if generator.random() < 0.1:
            lambdas[int(generator.integers(3))] = -int(generator.integers(1, 1 << 12))
        v_row = parameters.random_row(generator, generator.random() < 0.3)
        trace = max(sum(max(value, 0) for value in lambdas), 0) % LAST_TRACE
        flags = [int(bit) for bit in generator.random(4) < [0.05, 0.02, 0.3, 0.1]]
        gap = int(generator.choice([15, 15, 15, 16, 17, 21, 31, 63, 120], p=[0.4, 0.1, 0.1, 0.1, 0.1, 0.05, 0.05,
                                                                            0.05, 0.05]))
        pending = None
        if flags[1] and sequence.since_first >= ARM_CLEARANCE and generator.random() < 0.7:
            pending = [int(value) for value in generator.integers(0, 4096, 8)]
            sequence.add(lambdas, v_row, tag_of(trace, flags[0], 0, flags[2], flags[3]), gap, pending)
            continue
        if flags[1] and sequence.since_first < ARM_CLEARANCE:
            flags[1] = 0
        sequence.add(lambdas, v_row, tag_of(trace, *flags), gap)


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("parameter_vectors.hex")
    for name, error in parameters.table_errors().items():
        if error > TABLE_LIMITS[name]:
            sys.exit(f"{name} table is off by {error:.2f} LSB, more than {TABLE_LIMITS[name]}")
    generator = np.random.default_rng(SEED)
    sequence = Sequence()
    directed(sequence)
    threshold_edges(sequence, generator)
    random_results(sequence, generator)
    sequence.write(output)
    print(f"{len(sequence.records)} results written to {output}")


if __name__ == "__main__":
    main()
