#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import demosaic_model as model  # noqa: E402

KERNEL_DIRECTIONS = (2, 3, 4, 5, 6, 7, 8)
EXTREMES = (0, 1, 2047, 2048, 4094, 4095)
BASE_EXTREMES = (-2048, -2047, -1, 0, 1, 2046, 2047)


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def write_vectors(path, width, words, directions=0):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"{pack([(directions, 8), (len(words), 32)]):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def valid_pattern(rng, count):
    # long back-to-back runs with short gaps
    pattern = []
    while len(pattern) < count:
        pattern.extend([1] * rng.choice((1, 2, 5, 40, 200)))
        pattern.extend([0] * rng.choice((0, 0, 1, 3)))
    return pattern[:count]


def sample(rng, style):
    if style == "extreme":
        return rng.choice((0, 4095))
    if style == "edge":
        return rng.choice(EXTREMES)
    return rng.randrange(4096)


# windows in rows of their level, chosen so that ties, flat fields, step edges
# and full-scale color fields all occur
def mosaic_window(rng, rows, columns, row_parity, col_parity, bayer):
    style = rng.choice(("uniform", "uniform", "extreme", "edge", "flat", "flat", "color", "step", "step"))
    if style in ("uniform", "extreme", "edge"):
        return [[sample(rng, style) for _ in range(columns)] for _ in range(rows)]

    if style == "flat":
        level = rng.randrange(4096)
        spread = rng.choice((0, 1, 2, 4))
        return [[min(4095, max(0, level + rng.randint(-spread, spread))) for _ in range(columns)] for _ in range(rows)]

    if style == "color":
        colors = {name: rng.choice((0, 4095, rng.randrange(4096))) for name in "RGB"}
        window = []
        for i in range(rows):
            row = []
            for j in range(columns):
                color = model.site_color(row_parity + i, col_parity + j, bayer)
                row.append(colors[color])
            window.append(row)
        return window

    low = rng.choice((0, rng.randrange(4096)))
    high = rng.choice((4095, rng.randrange(4096)))
    kind = rng.randrange(4)
    offset = rng.randrange(-1, 2)
    window = []
    for i in range(rows):
        row = []
        for j in range(columns):
            coordinate = (i, j, i + j, i - j)[kind]
            row.append(high if coordinate > offset + (rows + columns) // 4 else low)
        window.append(row)
    return window


def kernel_words(rng, count, directions):
    words = []
    for valid in valid_pattern(rng, count):
        row_parity = rng.randrange(2)
        col_parity = rng.randrange(2)
        bayer = rng.randrange(4)
        # the window starts at row T-2, column -2
        window = mosaic_window(rng, 3, 5, row_parity, col_parity, bayer)
        base_valid = rng.randrange(2)
        gain = rng.randrange(16)
        if rng.random() < 0.3:
            base_cdr = rng.choice(BASE_EXTREMES)
            base_cdb = rng.choice(BASE_EXTREMES)
        else:
            base_cdr = rng.randrange(-2048, 2048)
            base_cdb = rng.randrange(-2048, 2048)
        cdr, cdb = model.edge_kernel(window, row_parity, col_parity, bayer, base_cdr, base_cdb,
                                     bool(base_valid), gain, directions)
        samples = [window[i][j] for i in range(3) for j in range(5)]
        win = 0
        for index, value in enumerate(samples):
            win |= value << (12 * index)
        words.append(pack([(valid, 1), (win, 180), (row_parity, 1), (col_parity, 1), (bayer, 2),
                           (base_cdr, 12), (base_cdb, 12), (base_valid, 1), (gain, 4),
                           (cdr, 12), (cdb, 12)]))
    return words


def fusion_words(rng, count):
    words = []
    for valid in valid_pattern(rng, count):
        row_parity = rng.randrange(2)
        col_parity = rng.randrange(2)
        bayer = rng.randrange(4)
        v = rng.choice(EXTREMES) if rng.random() < 0.3 else rng.randrange(4096)
        if rng.random() < 0.4:
            cdr = rng.choice(BASE_EXTREMES)
            cdb = rng.choice(BASE_EXTREMES)
        else:
            cdr = rng.randrange(-2048, 2048)
            cdb = rng.randrange(-2048, 2048)
        red, green, blue = model.fusion(v, row_parity, col_parity, bayer, cdr, cdb)
        words.append(pack([(valid, 1), (v, 12), (row_parity, 1), (col_parity, 1), (bayer, 2),
                           (cdr, 12), (cdb, 12), (red, 12), (green, 12), (blue, 12)]))
    return words


def fallback_words(rng, count):
    words = []
    for valid in valid_pattern(rng, count):
        row_parity = rng.randrange(2)
        col_parity = rng.randrange(2)
        bayer = rng.randrange(4)
        # the window starts at row c-1, column x-1
        window = mosaic_window(rng, 3, 3, row_parity + 1, col_parity + 1, bayer)
        red, green, blue = model.fallback_pixel(window, row_parity, col_parity, bayer)
        samples = [window[i][j] for i in range(3) for j in range(3)]
        win = 0
        for index, value in enumerate(samples):
            win |= value << (12 * index)
        words.append(pack([(valid, 1), (win, 108), (row_parity, 1), (col_parity, 1), (bayer, 2),
                           (red, 12), (green, 12), (blue, 12)]))
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description="Vectors for the datapath unit testbenches")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--count", type=int, default=20000, help="cycles per file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    for directions in KERNEL_DIRECTIONS:
        write_vectors(out / f"kernel_ed{directions}.hex", 240, kernel_words(rng, args.count, directions), directions)
    write_vectors(out / "fusion.hex", 80, fusion_words(rng, args.count))
    write_vectors(out / "fallback.hex", 152, fallback_words(rng, args.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
