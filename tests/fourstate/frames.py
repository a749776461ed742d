#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import demosaic_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

WIDTH = 128
HEIGHT = 32
BAYER = 1
GAIN_L1 = 4
GAIN_L0 = 4
FRAMES = 5

# below this share of differing pixels the source of a frame could not be told from its pixels
MIN_DIFFERENT = 0.5


def charts():
    for index in range(FRAMES):
        if index % 2:
            yield cases.dense_chart(WIDTH, HEIGHT, 30 + index)
        else:
            yield cases.natural_chart(WIDTH, HEIGHT, 30 + index)


def pack(image):
    image = image.astype(np.int64)
    return (image[..., 0] << 24) | (image[..., 1] << 12) | image[..., 2]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// written by tests/fourstate/frames.py\n")
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the four-state bench's input frames and model images")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args(argv)

    cfg = {"width": WIDTH, "height": HEIGHT, "bayer": BAYER, "gain_l1": GAIN_L1, "gain_l0": GAIN_L0}
    raw_words = []
    pyramid_words = []
    fallback_words = []
    for index, rgb in enumerate(charts()):
        raw = cases.mosaic(rgb, BAYER)
        pyramid = pack(model.pyramid_frame(raw, cfg, directions=cases.EDGE_DIRECTIONS))
        fallback = pack(model.fallback_frame(raw, cfg))
        different = float(np.mean(pyramid != fallback))
        if different < MIN_DIFFERENT:
            print(f"frame {index}: only {different:.0%} of the pyramid pixels differ from the fallback")
            return 1
        raw_words.extend(raw.flatten())
        pyramid_words.extend(pyramid.flatten())
        fallback_words.extend(fallback.flatten())

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "frames.cfg.hex", [WIDTH, HEIGHT, BAYER, GAIN_L1, GAIN_L0, FRAMES], 4)
    write_hex(args.out / "frames.raw.hex", raw_words, 3)
    write_hex(args.out / "frames.pyr.hex", pyramid_words, 9)
    write_hex(args.out / "frames.fb.hex", fallback_words, 9)
    print(f"{FRAMES} frames of {WIDTH} x {HEIGHT} with pyramid and fallback images in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
