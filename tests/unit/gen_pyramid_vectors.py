#!/usr/bin/env python3
"""Column-stream stimulus and expected rgb for the pyramid unit testbench."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import demosaic_model as model

NO_RESET = 0xFFFF
MIN_BLANKING = 32


def flat_field(height, width, bayer, red, green, blue):
    values = {"R": red, "G": green, "B": blue}
    return np.array([[values[model.site_color(y, x, bayer)] for x in range(width)]
                     for y in range(height)])


def edge_chart(height, width, seed):
    # diagonal and straight edges over noise, so every direction wins somewhere
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    frame = np.where((x + 2 * y) % 23 < 11, 3400, 500)
    frame = np.where((x // 9) % 2 == 0, frame, 4095 - frame)
    frame = np.where((2 * x - y) % 31 < 5, 2000, frame)
    return np.clip(frame + rng.integers(-200, 200, size=frame.shape), 0, 4095)


def random_frame(height, width, seed):
    return np.random.default_rng(seed).integers(0, 4096, size=(height, width))


def frame_set(directions, quick):
    # (frame, cfg, reset line, checked, horizontal blanking)
    frames = []
    # gains below 8 at both levels, so that every stored line reaches the output
    gains = [(4, 4), (3, 5), (6, 2), (5, 7)]
    for bayer in range(4):
        gain_l1, gain_l0 = gains[bayer]
        cfg = {"width": 128, "height": 32, "bayer": bayer, "gain_l1": gain_l1, "gain_l0": gain_l0}
        frames.append((random_frame(32, 128, 10 * directions + bayer), cfg, NO_RESET, True,
                       MIN_BLANKING + 7 * bayer))
    if quick:
        return frames

    # gain 0 passes the base alone, gains above 8 act as 8
    for gain_l1, gain_l0 in ((4, 0), (12, 4)):
        cfg = {"width": 128, "height": 32, "bayer": 1, "gain_l1": gain_l1, "gain_l0": gain_l0}
        frames.append((edge_chart(32, 128, directions + gain_l1), cfg, NO_RESET, True, MIN_BLANKING))
    for red, green, blue in ((3600, 900, 300), (200, 800, 4000), (4095, 4000, 4095)):
        cfg = {"width": 128, "height": 32, "bayer": 0, "gain_l1": 4, "gain_l0": 4}
        frames.append((flat_field(32, 128, 0, red, green, blue), cfg, NO_RESET, True, MIN_BLANKING))

    # domain reset in line 13 of a frame, then a clean frame
    cfg = {"width": 128, "height": 32, "bayer": 2, "gain_l1": 5, "gain_l0": 3}
    frames.append((random_frame(32, 128, 99), cfg, 13, False, MIN_BLANKING))
    frames.append((edge_chart(32, 128, 98), cfg, NO_RESET, True, MIN_BLANKING))

    cfg = {"width": 64, "height": 16, "bayer": 3, "gain_l1": 7, "gain_l0": 1}
    frames.append((random_frame(16, 64, 5), cfg, NO_RESET, True, MIN_BLANKING))
    cfg = {"width": 1920, "height": 16, "bayer": 0, "gain_l1": 4, "gain_l0": 4}
    frames.append((random_frame(16, 1920, 6), cfg, NO_RESET, True, MIN_BLANKING))
    return frames


def write_vectors(out, directions, quick):
    out.mkdir(parents=True, exist_ok=True)
    info = []
    columns = []
    expected = []
    for frame, cfg, reset_line, checked, blanking in frame_set(directions, quick):
        width, height = cfg["width"], cfg["height"]
        image = model.pyramid_frame(frame, cfg, directions)
        info.extend([width, height, cfg["bayer"], cfg["gain_l1"], cfg["gain_l0"],
                     reset_line, int(checked), blanking])
        for y, line in enumerate(model.column_stream(frame, height, width)):
            for x, column in enumerate(line):
                columns.append(sum(int(value) << (12 * i) for i, value in enumerate(column)))
                if y >= 2:
                    red, green, blue = (int(value) for value in image[y - 2][x])
                    expected.append((red << 24) | (green << 12) | blue)
                else:
                    expected.append(0)
    count = len(info) // 8
    (out / "frames.hex").write_text("".join(f"{value:08x}\n" for value in [count] + info))
    (out / "columns.hex").write_text("".join(f"{value:015x}\n" for value in columns))
    (out / "expected.hex").write_text("".join(f"{value:09x}\n" for value in expected))
    return count, len(columns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder for the hex files")
    parser.add_argument("--directions", type=int, default=4)
    parser.add_argument("--quick", action="store_true", help="only the four Bayer frames")
    args = parser.parse_args()
    frames, columns = write_vectors(args.out, args.directions, args.quick)
    print(f"{args.out}: {frames} frames, {columns} columns")


if __name__ == "__main__":
    main()
