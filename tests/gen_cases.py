#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import demosaic_model as model  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
CASES = ROOT / "tests" / "cases"
NONE = 0xFFFFFFFF

# the edge-direction count that the top level is built with
EDGE_DIRECTIONS = 8
RECORD_WORDS = 16

# error kinds, as the bench numbers them
ERROR_KIND = {
    None: 0,
    "gap": 1,
    "short_line": 2,
    "gap_short": 3,
    "long_line": 4,
    "long_frame": 5,
    "early_sof": 6,
    "sof_in_line": 7,
    "late_line": 8,
    "sof_in_gap": 9,
    "open_last_line": 10,
}

# sticky flags in ring status order, from bit 34
FLAG_BIT = {"gap": 0, "short_line": 1, "long_line": 2, "early_sof": 3, "long_frame": 4, "bad_size": 5}


# charts

def mosaic(rgb, bayer):
    height, width, _ = rgb.shape
    raw = np.zeros((height, width), dtype=np.int64)
    plane = {"R": 0, "G": 1, "B": 2}
    for row_parity in (0, 1):
        for col_parity in (0, 1):
            color = plane[model.site_color(row_parity, col_parity, bayer)]
            raw[row_parity::2, col_parity::2] = rgb[row_parity::2, col_parity::2, color]
    return raw


def luminance_rgb(value):
    return np.stack([value, value, value], axis=-1)


def dense_chart(width, height, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    dark, light = 700, 3300
    rgb = np.zeros((height, width, 3), dtype=np.int64)

    # fine stripes, checkerboards and saturated patches, side by side
    patterns = [
        lambda: luminance_rgb(np.where(x % 2 == 0, light, dark)),
        lambda: luminance_rgb(np.where(y % 2 == 0, light, dark)),
        lambda: luminance_rgb(np.where((x + y) % 3 == 0, light, dark)),
        lambda: luminance_rgb(np.where((x - y) % 4 < 2, light, dark)),
        lambda: luminance_rgb(np.where((x + y) % 2 == 0, light, dark)),
        lambda: luminance_rgb(np.where((x // 2 + y // 2) % 2 == 0, light, dark)),
        lambda: luminance_rgb(np.where(x % 3 == 0, light, dark)),
        lambda: luminance_rgb(np.where((2 * x + y) % 5 < 2, light, dark)),
        lambda: luminance_rgb(np.where((x - 2 * y) % 5 < 2, light, dark)),
        lambda: np.broadcast_to(np.array([3600, 900, 300]), (height, width, 3)),
        lambda: np.broadcast_to(np.array([300, 900, 3600]), (height, width, 3)),
        lambda: np.broadcast_to(np.array([4000, 4020, 3990]), (height, width, 3)),
        lambda: np.broadcast_to(np.array([200, 3700, 250]), (height, width, 3)),
        lambda: np.where(((x // 4 + y // 4) % 2 == 0)[..., None],
                         np.array([3800, 200, 3600]), np.array([150, 3900, 200])),
        lambda: luminance_rgb(((x * x + y * y * 7) * 37) % 4096),
        lambda: rng.integers(0, 4096, size=(height, width, 3)),
    ]
    tile = 48
    for start in range(0, width, tile):
        index = (start // tile + seed) % len(patterns)
        rgb[:, start:start + tile] = patterns[index]()[:, start:start + tile]
    return rgb


def natural_chart(width, height, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    base = np.stack([
        1200 + 900 * np.sin(x / 17.0 + seed) + 10 * y,
        1500 + 700 * np.cos(y / 9.0 + x / 29.0),
        900 + 600 * np.sin((x + y) / 23.0 + 2 * seed),
    ], axis=-1)

    # blocks with hard edges
    for _ in range(12):
        top = rng.integers(0, height)
        left = rng.integers(0, width)
        block_height = rng.integers(2, max(3, height // 2))
        block_width = rng.integers(2, max(3, width // 4))
        base[top:top + block_height, left:left + block_width] = rng.integers(0, 4096, size=3)

    noise = rng.normal(0, 40, size=base.shape)
    return np.clip(np.rint(base + noise), 0, 4095).astype(np.int64)


def flat_chart(width, height, color):
    return np.broadcast_to(np.array(color, dtype=np.int64), (height, width, 3)).copy()


# frames

class Frame:

    def __init__(self, rgb, bayer=0, gain_l1=4, gain_l0=4, source="pyr", error=None,
                 ring_size=None):
        self.raw = mosaic(rgb, bayer)
        self.height, self.width = self.raw.shape
        self.bayer = bayer
        self.gain_l1 = gain_l1
        self.gain_l0 = gain_l0
        self.source = source
        self.error = error or {}
        self.ring_size = ring_size

    def cfg(self):
        return {"width": self.width, "height": self.height, "bayer": self.bayer,
                "gain_l1": self.gain_l1, "gain_l0": self.gain_l0}

    # lines as the block receives them, and the input pixels that it replaces
    def received(self):
        kind = self.error.get("kind")
        line = self.error.get("line", 0)
        pos = self.error.get("pos", 0)
        length = self.error.get("len", 0)
        length2 = self.error.get("len2", 0)
        rows = [list(map(int, row)) for row in self.raw]
        replaced = np.zeros(self.raw.shape, dtype=bool)
        lines = list(rows)
        if kind == "gap":
            lines[line] = rows[line][:pos] + [None] * length + rows[line][pos:]
            replaced[line, pos:] = True
        elif kind == "gap_short":
            lines[line] = rows[line][:pos] + [None] * length + rows[line][pos:pos + length2]
            replaced[line, pos:] = True
        elif kind == "short_line":
            lines[line] = rows[line][:pos + 1]
            replaced[line, pos + 1:] = True
        elif kind == "long_line":
            lines[line] = rows[line] + [0x5A5] * length
        elif kind == "long_frame":
            lines = rows + rows[:length]
        elif kind == "late_line":
            lines = rows + rows[:1]
        elif kind == "early_sof":
            lines = rows[:line]
            replaced[line:, :] = True
        elif kind == "sof_in_line":
            lines = rows[:line] + [rows[line][:pos]]
            replaced[line:, :] = True
        elif kind == "sof_in_gap":
            lines = rows[:line] + [rows[line][:pos] + [None] * length + rows[line][pos:pos + length2]]
            replaced[line:, :] = True
        elif kind == "open_last_line":
            lines = rows[:line] + [rows[line][:pos] + [None] * length + rows[line][pos:pos + length2]]
            replaced[line, pos:] = True
        return lines, replaced


def fallback_mask(replaced):
    height, width = replaced.shape
    mask = np.zeros_like(replaced)
    for c in range(height):
        for x in range(width):
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    if replaced[model.mirror(c + i, height), model.mirror(x + j, width)]:
                        mask[c, x] = True
    return mask


def pyramid_mask(replaced):
    # the coarse levels carry a replaced pixel of row y into every later output row
    mask = np.zeros_like(replaced)
    rows = np.nonzero(replaced.any(axis=1))[0]
    if len(rows):
        mask[max(0, rows[0] - 2):, :] = True
    return mask


def pack_rgb(image, mask):
    red = image[..., 0].astype(np.int64)
    green = image[..., 1].astype(np.int64)
    blue = image[..., 2].astype(np.int64)
    return (mask.astype(np.int64) << 36) | (red << 24) | (green << 12) | blue


def flag_word(names):
    return sum(1 << FLAG_BIT[name] for name in names)


# cases

def case_workload():
    return [Frame(dense_chart(1920, 16, 0), source="pyr")]


def case_pyramid():
    return [
        Frame(natural_chart(128, 32, 1), bayer=0),
        Frame(dense_chart(128, 32, 2), bayer=1),
        Frame(natural_chart(128, 32, 3), bayer=2, gain_l1=2, gain_l0=6),
        Frame(dense_chart(128, 32, 4), bayer=3),
        Frame(flat_chart(128, 32, (3600, 900, 300)), bayer=0),
        Frame(flat_chart(128, 32, (300, 900, 3600)), bayer=3),
        Frame(flat_chart(128, 32, (4040, 4070, 4020)), bayer=1),
        Frame(natural_chart(128, 64, 5), bayer=0, gain_l1=6, gain_l0=2),
        Frame(dense_chart(200, 40, 6), bayer=2, gain_l1=8, gain_l0=8),
        Frame(natural_chart(64, 16, 7), bayer=1, gain_l1=0, gain_l0=0),
    ]


def case_fallback():
    return [
        Frame(natural_chart(128, 32, 11), bayer=0, source="fb"),
        Frame(dense_chart(128, 32, 12), bayer=1, source="fb"),
        Frame(natural_chart(128, 32, 13), bayer=2, source="fb"),
        Frame(dense_chart(128, 32, 14), bayer=3, source="fb"),
        Frame(dense_chart(64, 16, 15), bayer=0, source="fb"),
        Frame(flat_chart(128, 32, (3600, 900, 300)), bayer=2, source="fb"),
    ]


def case_power():
    # the frames at the restore points carry both images, so that the wrong source is seen
    sources = ["pyr", "pyr", "fb", "both", "pyr", "fb", "both", "pyr", "fb", "fb", "both", "pyr"]
    return [Frame(natural_chart(128, 16, 20 + index), bayer=index % 4, source=source)
            for index, source in enumerate(sources)]


def case_power_fail():
    sources = ["pyr", "both", "pyr", "both", "pyr"]
    return [Frame(natural_chart(128, 16, 40 + index), bayer=2, source=source)
            for index, source in enumerate(sources)]


def case_power_kept():
    sources = ["pyr", "pyr", "fb", "pyr", "fb", "pyr"]
    return [Frame(natural_chart(128, 16, 90 + index), bayer=index % 4, source=source)
            for index, source in enumerate(sources)]


def case_settle():
    # the frames next to a power-up or a fall carry both images, so that the wrong source is seen
    sources = ["both", "both", "both", "pyr"]
    return [Frame(natural_chart(64, 16, 100 + index), bayer=1, source=source)
            for index, source in enumerate(sources)]


def case_reset():
    bayers = [0, 0, 1, 1, 1, 2, 2, 0]
    frames = [Frame(natural_chart(128, 16, 50 + index), bayer=bayer) for index, bayer in enumerate(bayers)]
    frames[0].error = {"kind": "long_frame", "len": 2}
    return frames


def case_reset_sweep():
    return [
        Frame(dense_chart(64, 16, 60), bayer=1, source="fb"),
        Frame(natural_chart(64, 16, 61), bayer=2, source="fb"),
        Frame(dense_chart(64, 16, 62), bayer=3, source="fb"),
    ]


def case_ring():
    return [
        Frame(natural_chart(128, 16, 70), bayer=0),
        Frame(dense_chart(128, 16, 71), bayer=1, gain_l1=8, gain_l0=2),
        Frame(natural_chart(128, 16, 72), bayer=2, gain_l1=15, gain_l0=0, ring_size=(133, 21)),
        Frame(dense_chart(64, 24, 73), bayer=3, gain_l1=5, gain_l0=7),
    ]


def case_framing():
    errors = [
        {"kind": "gap", "line": 5, "pos": 40, "len": 6},
        {"kind": "short_line", "line": 7, "pos": 99},
        {"kind": "gap_short", "line": 3, "pos": 30, "len": 4, "len2": 60},
        {"kind": "long_line", "line": 9, "len": 12},
        {"kind": "long_frame", "len": 2},
        {"kind": "early_sof", "line": 10, "len": 1},
        None,
        {"kind": "sof_in_line", "line": 6, "pos": 50, "len": 2},
        None,
        {"kind": "gap", "line": 9, "pos": 64, "len": 3},
        None,
        {"kind": "late_line"},
        {"kind": "sof_in_gap", "line": 4, "pos": 20, "len": 5, "len2": 40},
        {"kind": "open_last_line", "line": 15, "pos": 70, "len": 8, "len2": 30},
        None,
    ]
    sources = ["fb"] * 9 + ["pyr", "pyr", "fb", "fb", "fb", "fb"]
    return [Frame(natural_chart(128, 16, 80 + index) if index % 2 else dense_chart(128, 16, 80 + index),
                  bayer=index % 4, source=source, error=error)
            for index, (error, source) in enumerate(zip(errors, sources))]


# a narrow frame, then wide ones whose missing lines are timed from the
# narrow frame's line time
def case_zero_lines():
    return [
        Frame(dense_chart(64, 16, 90), bayer=0, source="fb"),
        Frame(natural_chart(304, 16, 91), bayer=1, source="fb", error={"kind": "early_sof", "line": 1, "len": 1}),
        Frame(dense_chart(304, 16, 92), bayer=2, source="fb",
              error={"kind": "sof_in_line", "line": 0, "pos": 200, "len": 1}),
        Frame(natural_chart(304, 16, 93), bayer=3, source="fb"),
    ]


CASE_BUILDERS = {
    "workload": case_workload,
    "pyramid": case_pyramid,
    "fallback": case_fallback,
    "power": case_power,
    "power_fail": case_power_fail,
    "power_kept": case_power_kept,
    "settle": case_settle,
    "reset": case_reset,
    "reset_sweep": case_reset_sweep,
    "ring": case_ring,
    "framing": case_framing,
    "zero_lines": case_zero_lines,
}


# output files

def write_hex(path, values, digits, command):
    with open(path, "w") as handle:
        handle.write(f"// {command}\n")
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def build_case(name, frames, command):
    raw_words = []
    pyr_words = []
    fb_words = []
    index = [len(frames)]
    pyramid_state = model.new_pyramid_state()
    carried = set()

    for frame in frames:
        lines, replaced = frame.received()
        errors = set(carried)
        carried = set()
        if frame.error:
            internal = model.frame_from_lines(lines, frame.width, frame.height, errors)
        else:
            internal = frame.raw
        cfg = frame.cfg()

        # a last line still open at the end of its frame is ended by the next raw_sof
        if frame.error.get("kind") == "open_last_line":
            errors.discard("short_line")
            carried.add("short_line")

        care = set(FLAG_BIT)
        if frame.ring_size:
            errors.add("bad_size")

        record = [len(raw_words), NONE, NONE]
        raw_words.extend(frame.raw.flatten())
        if frame.source in ("pyr", "both"):
            image = model.pyramid_frame(internal, cfg, directions=EDGE_DIRECTIONS, state=pyramid_state)
            record[1] = len(pyr_words)
            pyr_words.extend(pack_rgb(image, pyramid_mask(replaced)).flatten())
        if frame.source in ("fb", "both"):
            image = model.fallback_frame(internal, cfg)
            record[2] = len(fb_words)
            fb_words.extend(pack_rgb(image, fallback_mask(replaced)).flatten())

        ring_width, ring_height = frame.ring_size or (frame.width, frame.height)
        error = frame.error
        record += [frame.width, frame.height, frame.bayer, frame.gain_l1, frame.gain_l0,
                   ERROR_KIND[error.get("kind")], error.get("line", 0), error.get("pos", 0),
                   error.get("len", 0), error.get("len2", 0), flag_word(errors), flag_word(care),
                   ring_width | ring_height << 16]
        assert len(record) == RECORD_WORDS
        index.extend(record)

    CASES.mkdir(parents=True, exist_ok=True)
    write_hex(CASES / f"{name}.idx.hex", index, 8, command)
    write_hex(CASES / f"{name}.raw.hex", raw_words, 3, command)
    write_hex(CASES / f"{name}.pyr.hex", pyr_words or [0], 10, command)
    write_hex(CASES / f"{name}.fb.hex", fb_words or [0], 10, command)
    return len(raw_words)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the testbench's frames and expected images")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args(argv)
    names = args.cases or list(CASE_BUILDERS)
    for name in names:
        pixels = build_case(name, CASE_BUILDERS[name](), COMMAND)
        print(f"{name}: {pixels} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
