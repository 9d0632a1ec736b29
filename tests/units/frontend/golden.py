#!/usr/bin/env python3
import random
import sys
from pathlib import Path

LINE = 512
IDENTITY = [0x2000 if row == col else 0 for row in range(4) for col in range(4)]


def sat(value, low, high):
    return max(low, min(high, value))


def split(word):
    parts = []
    for index in range(8):
        part = (word >> (112 - 16 * index)) & 0xFFFF
        parts.append(part - 0x10000 if part & 0x8000 else part)
    return [(parts[2 * c], parts[2 * c + 1]) for c in range(4)]


def join(channels):
    word = 0
    for real, imag in channels:
        word = (word << 32) | ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
    return word


def calibrate(word, coef):
    x = split(word)
    out = []
    for r in range(4):
        acc_re = 0
        acc_im = 0
        for c in range(4):
            c_re = coef[4 * r + c] >> 16
            c_im = coef[4 * r + c] & 0xFFFF
            c_re = c_re - 0x10000 if c_re & 0x8000 else c_re
            c_im = c_im - 0x10000 if c_im & 0x8000 else c_im
            acc_re += c_re * x[c][0] - c_im * x[c][1]
            acc_im += c_re * x[c][1] + c_im * x[c][0]
        out.append((sat(acc_re >> 13, -32768, 32767), sat(acc_im >> 13, -32768, 32767)))
    return join(out)


def coherency(word):
    hh, hv, vh, vv = split(word)
    a = [(hh[0] + vv[0], hh[1] + vv[1]), (hh[0] - vv[0], hh[1] - vv[1]), (hv[0] + vh[0], hv[1] + vh[1])]
    terms = [sat((p[0] * p[0] + p[1] * p[1]) >> 17, 0, 65535) for p in a]
    for p, q in ((0, 1), (0, 2), (1, 2)):
        re = (a[p][0] * a[q][0] + a[p][1] * a[q][1] + (1 << 17)) >> 18
        im = (a[p][1] * a[q][0] - a[p][0] * a[q][1] + (1 << 17)) >> 18
        terms += [sat(re, -32768, 32767), sat(im, -32768, 32767)]
    return sum((t & 0xFFFF) << (16 * i) for i, t in enumerate(terms))


def coefficient_set(rng, scale):
    words = []
    for row in range(4):
        for col in range(4):
            if scale is None:
                real, imag = IDENTITY[4 * row + col], 0
            else:
                real = sat(rng.randint(-scale, scale) + IDENTITY[4 * row + col], -32768, 32767)
                imag = rng.randint(-scale, scale)
            words.append(((real & 0xFFFF) << 16) | (imag & 0xFFFF))
    return words


def pixel(rng, scale):
    return join([(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(4)])


def build(rng):
    offered = []
    orphans = lambda count, wait: [(pixel(rng, 4096), 0, int(n == 1), wait) for n in range(count)]

    # scene A, three lines, one misplaced last and one misplaced first
    offered += orphans(3, 0)
    for index in range(3 * LINE):
        offered.append((pixel(rng, 4096), int(index in (0, LINE)), int(index in (100, 3 * LINE - 1)), 0))

    # scenes B and C, one line each and back to back, B opened by a pixel that also carries last
    for index in range(LINE):
        offered.append((pixel(rng, 32768), int(index == 0), int(index in (0, LINE - 1)), 0))
    for index in range(LINE):
        offered.append((pixel(rng, 16384), int(index == 0), int(index == LINE - 1), 0))
    offered += orphans(2, 0)

    # scene D enters while C drains, with full-scale pixels to reach every clamp
    for index in range(LINE):
        scale = 32768 if index % 7 == 0 else 2048
        data = join([(-32768, -32768)] * 4) if index % 50 == 3 else pixel(rng, scale)
        offered.append((data, int(index == 0), int(index == LINE - 1), 5 * LINE + 200 if index == 0 else 0))

    # scene E after a full drain, its second line held back past the line start
    offered += orphans(2, 10 * LINE)
    for index in range(4 * LINE):
        wait = 11 * LINE if index == LINE else 0
        offered.append((pixel(rng, 8192), int(index == 0), int(index == 4 * LINE - 1), wait))
    return offered


def main():
    out = Path(sys.argv[1])
    rng = random.Random(20)
    offered = build(rng)
    sets = [IDENTITY, coefficient_set(rng, 2048), coefficient_set(rng, 32767), coefficient_set(rng, 6000),
            coefficient_set(rng, None), coefficient_set(rng, 4000)]

    # INTAKE FRAMING
    accepted = []
    counts = dict(orphan=0, first=0, last=0)
    scene_open = False
    column = 0
    wait = 0
    for data, first, last, offered_wait in offered:
        wait = max(wait, offered_wait)
        if not scene_open and not first:
            counts["orphan"] += 1
            continue
        counts["first"] += int(scene_open and first)
        closes = scene_open and last and column == LINE - 1
        counts["last"] += int(last and not closes)
        accepted.append(dict(data=data, opens=not scene_open, closes=closes, wait=wait))
        scene_open = not closes
        column = (column + 1) % LINE

    # LINE SEQUENCE
    lines = []
    index = 0
    scene = -1
    scene_open = False
    while True:
        issued = len(lines) * LINE
        drain = not scene_open and any(line["real"] for line in lines[-3:])
        waiting = index < len(accepted) and accepted[index]["wait"] < issued
        if scene_open or waiting or (not drain and index < len(accepted)):
            block = accepted[index:index + LINE]
            assert len(block) == LINE and all(not p["opens"] for p in block[1:])
            scene += int(block[0]["opens"])
            lines.append(dict(real=True, scene=scene, pixels=block))
            scene_open = not block[-1]["closes"]
            index += LINE
        elif drain:
            lines.append(dict(real=False, scene=None, pixels=None))
        else:
            break

    # SLOTS
    def scene_of(g):
        return lines[g]["scene"] if 0 <= g < len(lines) else None

    slots = []
    windows = 0
    copy = 0
    for g, line in enumerate(lines):
        row = scene_of(g - 3)
        emit = row is not None
        mask = sum(1 << i for i in range(7) if emit and scene_of(g - i) == row)
        row_first = emit and scene_of(g - 4) != row
        row_last = emit and scene_of(g - 2) != row
        for column in range(LINE):
            data = line["pixels"][column]["data"] if line["real"] else 0
            scene_copy = line["real"] and column == 0 and line["pixels"][0]["opens"]
            copy += int(scene_copy)
            tag = (int(row_last) << 22 | int(row_first) << 21 | int(emit) << 20 | mask << 13
                   | int(line["real"]) << 12 | (g % 6) << 9 | column)
            windows += (4 if column == LINE - 1 else int(column >= 3)) if emit else 0
            slots.append((scene_copy, tag, data, copy))

    # FRONT-END ARITHMETIC
    calibrated = [calibrate(data, sets[active]) for _, _, data, active in slots]
    terms = [coherency(word) for word in calibrated]
    clamped_cal = sum(any(abs(v) >= 32767 for ch in split(w) for v in ch) for w in calibrated)
    clamped_diag = sum(any((t >> (16 * i)) & 0xFFFF == 0xFFFF for i in range(3)) for t in terms)
    clamped_off = sum(any((t >> (16 * i)) & 0xFFFF in (0x7FFF, 0x8000) for i in range(3, 9)) for t in terms)
    assert clamped_cal and clamped_diag and clamped_off, "stimulus no longer reaches every clamp"

    # FILES
    out.mkdir(parents=True, exist_ok=True)
    write = lambda name, rows, digits: (out / name).write_text("".join(f"{v:0{digits}x}\n" for v in rows))
    write("stimulus_data.hex", [d for d, _, _, _ in offered], 32)
    write("stimulus_control.hex", [w << 2 | f << 1 | l for _, f, l, w in offered], 9)
    write("coefficients.hex", [sum(w << (32 * i) for i, w in enumerate(s)) for s in sets], 128)
    write("slots.hex", [int(c) << 151 | t << 128 | d for c, t, d, _ in slots], 38)
    write("calibrated.hex", calibrated, 32)
    write("terms.hex", terms, 36)
    taken = sum(LINE for line in lines if line["real"])
    write("counts.hex", [len(offered), len(slots), windows, taken, counts["orphan"], counts["first"],
                         counts["last"], copy], 8)
    print(f"golden: {len(offered)} pixels offered, {len(lines)} lines "
          f"({sum(not line['real'] for line in lines)} phantom), {len(slots)} slots, {windows} windows, "
          f"clamped pixels: {clamped_cal} calibrated, {clamped_diag} diagonal, {clamped_off} off-diagonal")


if __name__ == "__main__":
    main()
