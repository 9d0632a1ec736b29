import argparse
import pathlib

import numpy as np

COLUMNS = 512
TERMS = 9
DIAGONAL = 3
HALF = 3

# Scenes in arrival order as (lines, phantom lines before the next scene enters). The second scene enters while the
# first drains, the fourth after one phantom line, the fifth straight after the fourth.
SCENES = [(4, 0), (1, 3), (8, 1), (2, 0), (3, 3)]
EXTREME_SCENE = 2
EXTREME_COLUMNS = range(100, 301)


def random_scene(rng, lines):
    image = np.empty((lines, COLUMNS, TERMS), dtype=np.int64)
    image[:, :, :DIAGONAL] = rng.integers(0, 65536, size=(lines, COLUMNS, DIAGONAL))
    image[:, :, DIAGONAL:] = rng.integers(-32768, 32768, size=(lines, COLUMNS, TERMS - DIAGONAL))

    # clamp values on a few pixels, one term each
    for _ in range(lines * 2):
        line = rng.integers(lines)
        column = rng.integers(COLUMNS)
        term = rng.integers(TERMS)
        if term < DIAGONAL:
            image[line, column, term] = 65535
        else:
            image[line, column, term] = rng.choice([32767, -32768])
    return image


def clamped(image):
    diagonal = image[:, :, :DIAGONAL] == 65535
    off_diagonal = (image[:, :, DIAGONAL:] == 32767) | (image[:, :, DIAGONAL:] == -32768)
    return diagonal.any(axis=2) | off_diagonal.any(axis=2)


def build_scenes(rng):
    images = [random_scene(rng, lines) for lines, _ in SCENES]

    # full-scale block, so that some windows reach the largest sums
    extreme = images[EXTREME_SCENE]
    columns = list(EXTREME_COLUMNS)
    extreme[:, columns, :DIAGONAL] = 65535
    extreme[:, columns, DIAGONAL::2] = -32768
    extreme[:, columns, DIAGONAL + 1::2] = 32767

    # clamp values at both line ends and next to a scene edge
    images[0][3, 0, 4] = 32767
    images[0][1, 511, 0] = 65535
    images[1][0, 200, 8] = -32768
    return images


def line_sequence():
    lines = []
    for scene, (count, phantoms) in enumerate(SCENES):
        for row in range(count):
            lines.append((scene, row))
        lines.extend([None] * phantoms)
    return lines


def window_sums(image):
    lines = image.shape[0]
    padded = np.pad(image, ((HALF, HALF), (HALF, HALF), (0, 0)))
    sums = np.zeros_like(image)
    for dy in range(2 * HALF + 1):
        for dx in range(2 * HALF + 1):
            sums += padded[dy:dy + lines, dx:dx + COLUMNS]
    flags = np.pad(clamped(image), HALF)
    saturation = np.zeros((lines, COLUMNS), dtype=bool)
    for dy in range(2 * HALF + 1):
        for dx in range(2 * HALF + 1):
            saturation |= flags[dy:dy + lines, dx:dx + COLUMNS]
    return sums, saturation


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


def generate(out, seed):
    rng = np.random.default_rng(seed)
    images = build_scenes(rng)
    boxes = [window_sums(image) for image in images]
    lines = line_sequence()

    def real(g):
        return 0 <= g < len(lines) and lines[g] is not None

    def same_scene(g, scene):
        return real(g) and lines[g][0] == scene

    slots = []
    rows = []
    windows = []
    for g, line in enumerate(lines):
        emit = real(g - 3)
        if emit:
            scene, window_row = lines[g - 3]
            row_mask = sum(1 << i for i in range(7) if same_scene(g - i, scene))
            row_first = not same_scene(g - 4, scene)
            row_last = not same_scene(g - 2, scene)
        else:
            row_mask = 0
            row_first = False
            row_last = False

        for column in range(COLUMNS):
            slot = len(slots)
            if line is None:
                terms = [0] * TERMS
            else:
                terms = images[line[0]][line[1], column]
            tag = (column | (g % 6) << 9 | int(line is not None) << 12 | row_mask << 13 | int(emit) << 20
                   | int(row_first) << 21 | int(row_last) << 22)
            slots.append(tag << 144 | pack(terms, 16))

            # Fields arrive in slot order, cleared outside the window row's scene: the current line's terms, then
            # field 6 t + s for term t of the line in slot s.
            current = terms if row_mask & 1 else [0] * TERMS
            stored = [[0] * 6 for _ in range(TERMS)]
            for i in range(1, 7):
                if row_mask >> i & 1:
                    earlier = lines[g - i]
                    for term, value in enumerate(images[earlier[0]][earlier[1], column]):
                        stored[term][(g - i) % 6] = value
            fields = list(current) + [value for term in stored for value in term]
            slot_mask = 0
            for line_slot in range(6):
                age = (g - line_slot) % 6 or 6
                slot_mask |= (row_mask >> age & 1) << line_slot
            row_tag = tag & ~(0x7F << 13) | (row_mask & 1) << 13 | slot_mask << 14
            rows.append(row_tag << 1008 | pack(fields, 16))

            if not emit or column < 3:
                continue
            sums, saturation = boxes[scene]
            scene_lines = images[scene].shape[0]
            centres = [column - 3] + ([509, 510, 511] if column == 511 else [])
            for offset, centre in enumerate(centres):
                border = (window_row < 3 or window_row > scene_lines - 4 or centre < 3 or centre > 508)
                first = window_row == 0 and centre == 0
                last = window_row == scene_lines - 1 and centre == 511
                flags = int(border) | int(saturation[window_row, centre]) << 1 | int(first) << 2 | int(last) << 3
                word = pack(sums[window_row, centre], 22) | flags << 198 | offset << 202 | slot << 204
                windows.append(word)

    out.mkdir(parents=True, exist_ok=True)
    (out / "counts.hex").write_text(f"{len(slots):08x}\n{len(windows):08x}\n")
    (out / "slots.hex").write_text("".join(f"{word:042x}\n" for word in slots))
    (out / "rows.hex").write_text("".join(f"{word:0258x}\n" for word in rows))
    (out / "windows.hex").write_text("".join(f"{word:055x}\n" for word in windows))

    flagged = [(word >> 198) & 15 for word in windows]
    print(f"golden: {len(lines)} lines, {len(slots)} slots, {len(windows)} windows, "
          f"border {sum(f & 1 for f in flagged)}, saturation {sum(f >> 1 & 1 for f in flagged)}, "
          f"first {sum(f >> 2 & 1 for f in flagged)}, last {sum(f >> 3 & 1 for f in flagged)}")


def main():
    parser = argparse.ArgumentParser(description="Slots, rows and windows expected from line_buffer and boxcar.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generate(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
