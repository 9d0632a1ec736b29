#!/usr/bin/env python3
"""Generates the case files of the top-level testbench from the reference model."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.klodzko import RESET_COEFFICIENTS, RESET_THRESHOLDS, pack_pixel, random_scene, scene_products  # noqa: E402

LINE = 512
KEEP = 0xFFFFFFFF
PAUSE = 1  # wait for the tail to drain after the segment
EARLY = 2  # the set before this one is committed during the previous segment, then this one is written
HELD = 4  # this set is written after a second commit that is held off behind the previous segment's copy
CASES = Path(__file__).resolve().parent


# CONFIGURATION SETS

def coefficient_set(gains, crosstalk, seed):
    """Diagonal gains as (re, im) pairs and random off-diagonal terms of at most crosstalk."""
    generator = np.random.default_rng(seed)
    pairs = []
    for row in range(4):
        for column in range(4):
            if row == column:
                pairs.append(gains[row])
            else:
                pairs.append(tuple(int(value) for value in generator.integers(-crosstalk, crosstalk + 1, 2)))
    return tuple(pairs)


def shifted_thresholds(offset):
    return tuple(min(4095, max(0, value + offset * (1 if index % 2 else -1))) for index, value in enumerate(RESET_THRESHOLDS))


def register_words(coef, thresholds):
    words = [((re & 0xFFFF) << 16) | (im & 0xFFFF) for re, im in coef]
    return words + [value & 0xFFF for value in thresholds]


RESET_SET = (RESET_COEFFICIENTS, RESET_THRESHOLDS)
MILD = (coefficient_set([(0x1F40, 0x00C0), (0x2080, -0x0100), (0x1FC0, 0x0040), (0x2100, 0x0000)], 0x180, 1),
        RESET_THRESHOLDS)
ROTATED = (coefficient_set([(0x1800, 0x1400), (0x2400, -0x0800), (0x2000, 0x0600), (0x1A00, -0x1000)], 0x600, 2),
           shifted_thresholds(150))
STRONG = (coefficient_set([(0x7FFF, 0x7FFF), (-0x8000, 0x4000), (0x6000, -0x8000), (0x7FFF, -0x7FFF)], 0x7FFF, 3),
          shifted_thresholds(-300))
DISTINCT = (tuple((0x1E00 + 0x40 * k if k % 5 == 0 else 0x90 * (k + 1) - 0x600, 0x35 * (k + 3) * (1 if k % 2 else -1))
                   for k in range(16)),
            (1900, 3500, 1700, 2300, 1500, 2400, 2600, 1024))


def with_changes(base, coefficients=None, thresholds=None):
    coef, limits = list(base[0]), list(base[1])
    for index, value in (coefficients or {}).items():
        coef[index] = value
    for index, value in (thresholds or {}).items():
        limits[index] = value
    return tuple(coef), tuple(limits)


# SCENES

def speckle(lines, amplitude, seed):
    return random_scene(lines, amplitude, seed)


def full_scale(lines, seed):
    """Extreme and random full-scale pixels, with a run of zero pixels on every line."""
    generator = np.random.default_rng(seed)
    extremes = [
        [(-32768, -32768)] * 4,
        [(32767, 32767)] * 4,
        [(-32768, -32768), (32767, 32767), (32767, 32767), (-32768, 32767)],
        [(-32768, 32767), (-32768, -32768), (-32768, -32768), (32767, -32768)],
        [(32767, -32768), (0, 0), (0, 0), (-32768, 32767)],
    ]
    pixels = []
    for row in range(lines):
        for column in range(LINE):
            if 200 <= column < 216:
                channels = [(0, 0)] * 4
            elif (column // 32 + row) % 3 == 0:
                channels = extremes[(column // 8 + row) % len(extremes)]
            else:
                parts = generator.choice([-32768, 32767, -32767, 32766], size=(4, 2)) if column % 7 < 4 else \
                    generator.integers(-32768, 32768, size=(4, 2))
                channels = [tuple(int(value) for value in pair) for pair in parts]
            pixels.append(pack_pixel(channels))
    return pixels


def scene_entries(pixels, first=True, last=True):
    entries = [[word, 0, 0] for word in pixels]
    entries[0][1] = int(first)
    entries[-1][2] = int(last)
    return entries


def orphans(count, seed, flags=()):
    generator = np.random.default_rng(seed)
    entries = [[pack_pixel([tuple(int(v) for v in pair) for pair in generator.integers(-2000, 2000, (4, 2))]), 0, 0]
               for _ in range(count)]
    for index in flags:
        entries[index][2] = 1
    return entries


# FRAMING AND PRODUCTS

def framed_scenes(entries):
    """Scenes as the block frames them: orphans dropped, misplaced flags ignored."""
    scenes, scene, column, is_open = [], [], 0, False
    for word, first, last in entries:
        if not is_open:
            if not first:
                continue
            is_open, scene, column = True, [], 0
        scene.append(word)
        if last and column == LINE - 1:
            scenes.append(scene)
            is_open = False
        column = (column + 1) % LINE
    if is_open:
        raise ValueError("a case leaves a scene open")
    return scenes


class Case:
    def __init__(self, name):
        self.name = name
        self.sets = []
        self.segments = []

    def add_set(self, config):
        self.sets.append(config)
        return len(self.sets) - 1

    def segment(self, entries, config, options=0):
        """config is a set index, or KEEP for the set already active."""
        self.segments.append((entries, config, options))

    def write(self):
        pixels, products, plan = [], [], [len(self.segments)]
        active = RESET_SET
        for entries, config, options in self.segments:
            if config != KEEP:
                active = self.sets[config]
            count = 0
            for scene in framed_scenes(entries):
                for word, first, last in scene_products(scene, *active):
                    products.append(f"{last << 65 | first << 64 | word:017x}")
                    count += 1
            pixels += [f"{last << 129 | first << 128 | word:033x}" for word, first, last in entries]
            plan += [len(entries), count, config, options]
        configs = [f"{word:08x}" for config in self.sets for word in register_words(*config)]
        for kind, lines in (("pixels", pixels), ("products", products), ("plan", [f"{word:08x}" for word in plan]),
                            ("configs", configs)):
            (CASES / f"{self.name}_{kind}.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.segments)} segments, {len(pixels)} pixels, {len(products)} products")


# CASES

def workload():
    case = Case("workload")
    mild = case.add_set(MILD)
    later = case.add_set(with_changes(MILD, thresholds={2: 1000, 3: 3000}))
    case.segment(scene_entries(speckle(7, 1500, 12)), mild)
    case.segment(scene_entries(speckle(1, 6000, 13)), later, HELD)
    return case


def stalls():
    case = Case("stalls")
    strong = case.add_set(STRONG)
    case.segment(scene_entries(speckle(1, 2500, 21)), strong)
    case.segment(scene_entries(full_scale(1, 42)), KEEP)
    return case


def framing():
    case = Case("framing")
    mild = case.add_set(MILD)

    case.segment(orphans(3, 31, flags=[1]), mild, PAUSE)

    one = scene_entries(speckle(1, 2000, 32))
    one[0][2] = 1
    one[200][1] = 1
    case.segment(one, KEEP)

    two = scene_entries(speckle(2, 2500, 33))
    two[100][2] = 1
    two[LINE][1] = 1
    case.segment(two, KEEP)

    case.segment(orphans(2, 35) + scene_entries(speckle(3, 3500, 34)), KEEP, PAUSE)
    return case


def commit():
    case = Case("commit")
    first = case.add_set(MILD)
    second = case.add_set(ROTATED)
    edited = case.add_set(with_changes(ROTATED, coefficients={6: (0x0400, -0x0200)}, thresholds={0: 1500, 7: 3000}))
    case.segment(scene_entries(speckle(4, 2500, 51)), first)
    case.segment(scene_entries(speckle(1, 2500, 52)), edited, EARLY)
    assert second == edited - 1
    return case


def registers():
    return Case("registers")


def reset_case(name, seed):
    case = Case(name)
    first = case.add_set(MILD)
    second = case.add_set(ROTATED)
    case.segment(scene_entries(speckle(2, 2500, seed)), first)
    case.segment(scene_entries(speckle(3, 2500, seed + 1)), KEEP)
    case.segment(scene_entries(speckle(1, 2500, seed + 2)), second)
    return case


def reset_register_case():
    case = Case("reset_reg")
    distinct = case.add_set(DISTINCT)
    case.segment(scene_entries(speckle(1, 2200, 81)), distinct)
    return case


def main():
    cases = [workload(), stalls(), framing(), commit(), registers(),
             reset_case("reset_core", 71), reset_register_case(), reset_case("reset_both", 91)]
    for case in cases:
        case.write()


if __name__ == "__main__":
    main()
