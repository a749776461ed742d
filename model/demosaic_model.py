#!/usr/bin/env python3
import argparse
import sys
import zlib

import numpy as np

EDGE_DIRECTIONS = 4
L0_CAPACITY = 2048
L1_CAPACITY = 1024
CD_CAPACITY = 1024
L2_CAPACITY = 512


# arithmetic

def clip12(value):
    return min(max(value, 0), 4095)


def sat12(value):
    return min(max(value, -2048), 2047)


# bayer pattern

def site_color(row_parity, col_parity, bayer):
    row_parity &= 1
    col_parity &= 1
    if (row_parity != col_parity) == (bayer in (0, 3)):
        return "G"
    if col_parity == (bayer & 1):
        return "R"
    return "B"


def is_green(row_parity, col_parity, bayer):
    return ((row_parity & 1) != (col_parity & 1)) == (bayer in (0, 3))


def field_is_red(col_parity, bayer):
    return (col_parity & 1) == (bayer & 1)


def pair_difference(upper, lower, upper_parity, col_parity, bayer):
    # x - g of one column over two consecutive rows
    if is_green(upper_parity, col_parity, bayer):
        return lower - upper
    return upper - lower


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


# edge-directed kernel

# win3x5[i][j] is row T-2+i, column j-2 of the level, columns already mirrored
def edge_kernel(win3x5, row_parity, col_parity, bayer, base_cdr, base_cdb,
                base_valid, gain, directions=EDGE_DIRECTIONS):
    if not 2 <= directions <= 8:
        raise ValueError("directions must be 2 to 8")

    def a(i, j):
        return win3x5[i + 2][j + 2]

    # column-pair differences
    dl = {}
    du = {}
    for j in range(-2, 3):
        if is_green(row_parity, col_parity + j, bayer):
            dl[j] = a(-1, j) - a(0, j)
            du[j] = a(-1, j) - a(-2, j)
        else:
            dl[j] = a(0, j) - a(-1, j)
            du[j] = a(-2, j) - a(-1, j)

    # gradient, same-field sum, cross-field sum

    table = [
        (abs(a(0, -2) - a(0, 2)) + abs(a(-1, -1) - a(-1, 1)),
         4 * dl[0],
         2 * dl[-1] + 2 * dl[1]),
        (abs(a(0, -1) - a(-2, -1)) + abs(a(0, 1) - a(-2, 1)),
         2 * dl[0] + 2 * du[0],
         dl[-1] + du[-1] + dl[1] + du[1]),
        (abs(a(0, -2) - a(-2, 0)) + abs(a(0, 0) - a(-2, 2)),
         3 * dl[0] + du[2],
         2 * dl[-1] + 2 * du[1]),
        (abs(a(0, 2) - a(-2, 0)) + abs(a(0, 0) - a(-2, -2)),
         3 * dl[0] + du[-2],
         2 * dl[1] + 2 * du[-1]),
        (abs(a(0, 0) - a(0, -2)) + abs(a(-1, 0) - a(-1, -2)),
         3 * dl[0] + dl[-2],
         4 * dl[-1]),
        (abs(a(0, 0) - a(0, 2)) + abs(a(-1, 0) - a(-1, 2)),
         3 * dl[0] + dl[2],
         4 * dl[1]),
        (abs(a(0, -1) - a(-2, -1)) + abs(a(-1, -2) - a(-1, 0)),
         2 * dl[0] + 2 * du[0],
         2 * dl[-1] + 2 * du[-1]),
        (abs(a(0, 1) - a(-2, 1)) + abs(a(-1, 2) - a(-1, 0)),
         2 * dl[0] + 2 * du[0],
         2 * dl[1] + 2 * du[1]),
    ]

    # least gradient, lowest direction on a tie
    best = 0
    for n in range(1, directions):
        if table[n][0] < table[best][0]:
            best = n
    same = sat12((table[best][1] + 4) >> 3)
    cross = sat12((table[best][2] + 4) >> 3)
    if field_is_red(col_parity, bayer):
        cdr, cdb = same, cross
    else:
        cdr, cdb = cross, same

    if not base_valid:
        return cdr, cdb
    weight = min(gain, 8)
    cdr = sat12(base_cdr + (((cdr - base_cdr) * weight + 4) >> 3))
    cdb = sat12(base_cdb + (((cdb - base_cdb) * weight + 4) >> 3))
    return cdr, cdb


# fusion

def fusion(v, row_parity, col_parity, bayer, cdr, cdb):
    color = site_color(row_parity, col_parity, bayer)
    if color == "G":
        green = v
        red = clip12(green + 2 * cdr)
        blue = clip12(green + 2 * cdb)
    elif color == "R":
        green = v - 2 * cdr
        red = v
        blue = clip12(green + 2 * cdb)
    else:
        green = v - 2 * cdb
        red = clip12(green + 2 * cdr)
        blue = v
    return red, clip12(green), blue


# bilinear fallback

# win3x3[i][j] is row c-1+i, column x-1+j, already mirrored
def fallback_pixel(win3x3, row_parity, col_parity, bayer):
    v = win3x3[1][1]
    north = win3x3[0][1]
    south = win3x3[2][1]
    west = win3x3[1][0]
    east = win3x3[1][2]
    cross = (north + south + east + west + 2) >> 2
    diagonal = (win3x3[0][0] + win3x3[0][2] + win3x3[2][0] + win3x3[2][2] + 2) >> 2
    horizontal = (east + west + 1) >> 1
    vertical = (north + south + 1) >> 1

    color = site_color(row_parity, col_parity, bayer)
    if color == "R":
        return v, cross, diagonal
    if color == "B":
        return diagonal, cross, v

    # the row's other color decides which neighbor pair is red
    if site_color(row_parity, col_parity + 1, bayer) == "R":
        return horizontal, v, vertical
    return vertical, v, horizontal


# line buffers

class BufferFault(Exception):
    pass


# line n lives in slot n mod slots. every column keeps the frame, line and
# validity of its last write, so a read after an in-place overwrite fails.
class LineBuffer:

    def __init__(self, name, slots, capacity):
        self.name = name
        self.slots = slots
        self.capacity = capacity
        self.data = [[0] * capacity for _ in range(slots)]
        self.held = [[None] * capacity for _ in range(slots)]
        self.flag = [False] * slots
        self.frame = 0

    def new_frame(self):
        self.frame += 1
        self.flag = [False] * self.slots

    def slot(self, line):
        return line % self.slots

    def write(self, line, col, value, valid=True):
        if not 0 <= col < self.capacity:
            raise BufferFault(f"{self.name}: write of column {col} outside capacity {self.capacity}")
        slot = self.slot(line)
        self.data[slot][col] = value
        self.held[slot][col] = (self.frame, line, valid)
        self.flag[slot] = True

    def read(self, line, col):
        if not 0 <= col < self.capacity:
            raise BufferFault(f"{self.name}: read of column {col} outside capacity {self.capacity}")
        slot = self.slot(line)
        if not self.flag[slot]:
            raise BufferFault(f"{self.name}: read of line {line} from slot {slot} not written this frame")
        held = self.held[slot][col]
        if held is None or held[0] != self.frame or held[1] != line:
            raise BufferFault(f"{self.name}: line {line} column {col} not held (slot {slot} holds {held})")
        if not held[2]:
            raise BufferFault(f"{self.name}: read of invalid line {line}")
        return self.data[slot][col]


def new_l0_store():
    return LineBuffer("l0", 4, L0_CAPACITY)


def new_pyramid_state():
    return {
        "l1": LineBuffer("l1", 2, L1_CAPACITY),
        "cd": LineBuffer("cd", 1, CD_CAPACITY),
        "l2": LineBuffer("l2", 2, L2_CAPACITY),
    }


# configuration

def config_value(cfg, key, default=None):
    if isinstance(cfg, dict):
        return cfg.get(key, default)
    return getattr(cfg, key, default)


def check_size(width, height):
    if width % 8 or not 64 <= width <= 1920:
        raise ValueError(f"width {width} not a multiple of 8 in 64 to 1920")
    if height % 8 or not 16 <= height <= 1080:
        raise ValueError(f"height {height} not a multiple of 8 in 16 to 1080")


def frame_rows(frame, height, width):
    rows = frame.tolist() if isinstance(frame, np.ndarray) else [list(row) for row in frame]
    if len(rows) != height or any(len(row) != width for row in rows):
        raise ValueError(f"frame is not {height} x {width}")
    return [[int(value) for value in row] for row in rows]


# column stream

# yields lines y = 0 .. height+1, each a list of columns [row y-4 .. row y]
# with rows mirrored. rows below -2 and rows not yet received are 0 and are
# never read from the store.
def column_stream(frame, height, width, store=None):
    check_size(width, height)
    rows = frame_rows(frame, height, width)
    if store is None:
        store = new_l0_store()
    store.new_frame()

    for y in range(height + 2):
        columns = []
        for x in range(width):
            column = []
            for i in range(5):
                row = y - 4 + i
                if row < -2:
                    column.append(0)
                    continue
                row = mirror(row, height)
                if row > y:
                    column.append(0)
                elif row == y:
                    column.append(rows[y][x])
                else:
                    column.append(store.read(row, x))

            # row y goes over row y-4 after that row was read
            if y < height:
                store.write(y, x, rows[y][x])
            columns.append(column)
        yield columns


# pyramid line schedule

def l1_row_formed(y, height):
    if y >= height or y % 4 not in (2, 3):
        return None
    return 2 * (y // 4) + (y % 4 - 2)


def l2_row_formed(y, height):
    if y >= height or y % 8 not in (6, 7):
        return None
    return 2 * (y // 8) + (y % 8 - 6)


def l2_base_rows(y):
    k = y // 8
    if y % 8 == 7:
        return 2 * k - 1, 2 * k
    return 2 * k - 2, 2 * k - 1


def l2_base_present(y):
    return y >= 8


def cd_row_counts(row):
    # l1 row 0 has no row of the other phase, so its line is invalid
    return row >= 1


def l1_stored_cd_row(y):
    # newest cd row in the store when input row y starts
    if y % 4 in (2, 3):
        return 2 * (y // 4) + (y % 4 - 2) - 1
    return 2 * (y // 4) - 1


# returns the rgb of output row y-2, or None for y < 2
def pyramid_line(state, y, columns, cfg, directions):
    width = config_value(cfg, "width")
    height = config_value(cfg, "height")
    bayer = config_value(cfg, "bayer", 0)
    gain_l1 = config_value(cfg, "gain_l1", 4)
    gain_l0 = config_value(cfg, "gain_l0", 4)
    l1 = state["l1"]
    cd = state["cd"]
    l2 = state["l2"]
    width1 = width // 2
    width2 = width // 4

    r = l1_row_formed(y, height)
    s = l2_row_formed(y, height)
    stored_row = l1_stored_cd_row(y)
    stored_counts = cd_row_counts(stored_row)
    stored_cd = [None] * width1
    computed_cd = [None] * width1

    if r is not None:
        parity = r % 2
        base_present = l2_base_present(y)
        base_rows = l2_base_rows(y)
        base_values = {base_rows[0]: [0] * width2, base_rows[1]: [0] * width2}
        chroma = {}
        row = [0] * width1
        above1 = [0] * width1
        above2 = [0] * width1

        for step in range(width1 + 2):
            if step < width1:
                k = step

                # l1 sample from l0 rows y-2 and y
                left = 2 * k - (k % 2)
                row[k] = (columns[left][2] + columns[left + 2][2]
                          + columns[left][4] + columns[left + 2][4] + 2) >> 2

                # stored rows are read before the in-place write
                if r >= 1:
                    above1[k] = l1.read(r - 1, k)
                if r >= 2:
                    above2[k] = l1.read(r - 2, k)
                if base_present and k % 2 == 0:
                    for base_row in base_rows:
                        base_values[base_row][k >> 1] = l2.read(base_row, k >> 1)

                # l2 sample once its last l1 column exists
                if s is not None and k % 4 in (2, 3):
                    m = (k - 2) // 2 if k % 4 == 2 else (k - 1) // 2
                    left2 = 2 * m - (m % 2)
                    value = (above2[left2] + above2[left2 + 2] + row[left2] + row[left2 + 2] + 2) >> 2
                    l2.write(s, m, value)

                l1.write(r, k, row[k])

            # l1 correction lags formation by two columns
            target = step - 2
            if target < 0:
                continue
            if r == 0:
                cd.write(0, target, (0, 0), valid=False)
                continue
            window = []
            for source in ((row if r == 1 else above2), above1, row):
                window.append([source[mirror(target + j, width1)] for j in range(-2, 3)])
            if base_present:
                m = target >> 1
                if m not in chroma:
                    chroma[m] = l2_chroma_column(base_rows, base_values, m, width2, bayer)
                base_cdr, base_cdb = chroma[m]
            else:
                base_cdr, base_cdb = 0, 0
            result = edge_kernel(window, parity, target % 2, bayer, base_cdr, base_cdb,
                                 base_present, gain_l1, directions)
            if stored_counts:
                stored_cd[target] = cd.read(stored_row, target)
            cd.write(r, target, result)
            computed_cd[target] = result

    if y < 2:
        return None

    # level-0 correction and fusion for output row c
    c = y - 2
    output = []
    for x in range(width):
        k = x >> 1
        if r is None:
            stored = cd.read(stored_row, k) if stored_counts else None
            computed = None
        else:
            stored = stored_cd[k]
            computed = computed_cd[k]
        if stored is not None and computed is not None:
            base = ((stored[0] + computed[0] + 1) >> 1, (stored[1] + computed[1] + 1) >> 1)
        else:
            base = stored if stored is not None else computed
        window = [[columns[mirror(x + j, width)][i] for j in range(-2, 3)] for i in range(3)]
        base_valid = base is not None
        base_cdr, base_cdb = base if base_valid else (0, 0)
        cdr, cdb = edge_kernel(window, c % 2, x % 2, bayer, base_cdr, base_cdb, base_valid, gain_l0, directions)
        output.append(fusion(columns[x][2], c % 2, x % 2, bayer, cdr, cdb))
    return output


def l2_chroma_column(base_rows, base_values, m, width2, bayer):
    even_row = base_rows[0] if base_rows[0] % 2 == 0 else base_rows[1]
    odd_row = base_rows[1] if even_row == base_rows[0] else base_rows[0]

    def difference(column):
        column = mirror(column, width2)
        return pair_difference(base_values[even_row][column], base_values[odd_row][column], 0, column, bayer)

    own = sat12((2 * difference(m) + 2) >> 2)
    other = sat12((difference(m - 1) + difference(m + 1) + 2) >> 2)
    return (own, other) if field_is_red(m, bayer) else (other, own)


# whole frames

def frame_size(cfg):
    width = config_value(cfg, "width")
    height = config_value(cfg, "height")
    check_size(width, height)
    return width, height


def pyramid_frame(frame, cfg, directions=EDGE_DIRECTIONS, state=None, store=None):
    width, height = frame_size(cfg)
    if state is None:
        state = new_pyramid_state()
    for buffer in state.values():
        buffer.new_frame()
    image = np.zeros((height, width, 3), dtype=np.uint16)
    for y, columns in enumerate(column_stream(frame, height, width, store)):
        line = pyramid_line(state, y, columns, cfg, directions)
        if line is not None:
            image[y - 2] = line
    return image


def fallback_line(y, columns, cfg):
    width = config_value(cfg, "width")
    bayer = config_value(cfg, "bayer", 0)
    c = y - 2
    output = []
    for x in range(width):
        window = [[columns[mirror(x + j, width)][i] for j in (-1, 0, 1)] for i in (1, 2, 3)]
        output.append(fallback_pixel(window, c % 2, x % 2, bayer))
    return output


def fallback_frame(frame, cfg, store=None):
    width, height = frame_size(cfg)
    image = np.zeros((height, width, 3), dtype=np.uint16)
    for y, columns in enumerate(column_stream(frame, height, width, store)):
        if y >= 2:
            image[y - 2] = fallback_line(y, columns, cfg)
    return image


# input framing

# entries are the cycles of one line up to raw_eol, None where raw_valid was
# low inside the line. a line whose fill would overlap the next line's first
# pixels is outside this form.
def received_line(entries, width):
    if not entries or entries[0] is None or entries[-1] is None:
        raise ValueError("a line starts and ends with a valid pixel")
    errors = set()
    count = sum(value is not None for value in entries)
    if count < width:
        errors.add("short_line")
    if count > width:
        errors.add("long_line")

    accepted = []
    for value in entries:
        if len(accepted) == width:
            break
        if value is None:
            errors.add("gap")
            break
        accepted.append(int(value))
    accepted.extend([accepted[-1]] * (width - len(accepted)))
    return accepted, errors


# lines received from raw_sof on. errors, when given, collects the flag names.
def frame_from_lines(lines, width, height, errors=None):
    check_size(width, height)
    frame = np.zeros((height, width), dtype=np.uint16)
    found = set()
    for y, entries in enumerate(lines):
        if y == height:
            found.add("long_frame")
            break
        frame[y], line_errors = received_line(entries, width)
        found |= line_errors
    if len(lines) < height:
        found.add("early_sof")
    if errors is not None:
        errors |= found
    return frame


# power sequence and register ring

PCLK_PERIOD_NS = 7.299
DOMAIN_RESET_CYCLES = 16

# pclk edges from the pwr_good pin to the state machine: reset_sync then
# sync_2ff on a rise, sync_2ff alone on a fall
RISE_EDGES = 4
FALL_EDGES = 2

RELEASES = {
    "1.1": {"revision": 0, "settle_cycles": 0},
    "1.2": {"revision": 1, "settle_cycles": 1093},
    "2.0": {"revision": 2, "settle_cycles": 1093},
}

OFF, WAIT_GOOD, RESET, WARM, READY, ON, SETTLE = range(7)
STATE_NAMES = ["OFF", "WAIT_GOOD", "RESET", "WARM", "READY", "ON", "SETTLE"]


# periods from the pin's rise to the start of the first RESET cycle. The
# upper end adds one period for the rise's place in its cycle and one for
# each synchronizer that resolves a cycle late.
def reset_delay_range(settle_cycles):
    least = RISE_EDGES + settle_cycles
    return least, least + 3


def ring_reset_word(revision, width=1920, height=1080, gain=4):
    return (width | height << 11 | gain << 25 | gain << 29 | 1 << 43 | revision << 45)


# one pclk cycle per call. The pin's level is the one it takes in the middle
# of the cycle, and the outputs are those seen late in the cycle, after a
# fall there has cleared the select registers. settle_cycles 0 is release
# 1.1, which goes from WAIT_GOOD to RESET directly.
class PowerSequencer:

    def __init__(self, settle_cycles):
        self.settle_cycles = settle_cycles
        self.reset()

    def reset(self):
        self.rise_sync = [0, 0]
        self.good_sync = [0, 0]
        self.state = OFF
        self.count = 0
        self.request = 0
        self.clock_on = 0
        self.force_gates = 0
        self.pwr_fail = 0
        self.domain_ok = 0
        self.domain_up = 0

    def next_state(self, enable, seen, frame_start, output_start, output_frame):
        state = self.state
        settle_done = self.count == self.settle_cycles - 1
        reset_done = self.count % 16 == DOMAIN_RESET_CYCLES - 1
        after_good = SETTLE if self.settle_cycles else RESET
        following = state
        if state == OFF:
            if enable:
                following = WAIT_GOOD
        elif state == ON:
            if not enable and (not output_frame or output_start):
                following = OFF
        elif not enable:
            following = OFF
        elif state == WAIT_GOOD:
            if seen:
                following = after_good
        elif state == SETTLE:
            if not seen:
                following = WAIT_GOOD
            elif settle_done:
                following = RESET
        elif state == RESET:
            if reset_done:
                following = WARM
        elif state == WARM:
            if frame_start:
                following = READY
        elif state == READY:
            if output_start:
                following = ON
        return following

    def cycle(self, good, enable, frame_start=0, output_start=0, output_frame=0, status_clear=0):
        if not good:
            self.rise_sync = [0, 0]
            self.domain_ok = 0
            self.domain_up = 0
        select_released = self.rise_sync[1]
        seen = self.good_sync[1]

        fail = self.state in (RESET, WARM, READY, ON) and not seen
        # a fall seen in the first two RESET cycles reached the pin during
        # the wait, so the change sets no pwr_fail for it
        fell_settling = self.settle_cycles and self.state == RESET and self.count < FALL_EDGES
        following = self.next_state(enable, seen, frame_start, output_start, output_frame)
        if fail:
            following = WAIT_GOOD if enable else OFF
        before_reset = SETTLE if self.settle_cycles else WAIT_GOOD
        arm = self.state == before_reset and following == RESET
        up_next = following in (WARM, READY, ON)

        outputs = {
            "state": self.state,
            "pwr_req": self.request,
            "iso": 1 - self.domain_up,
            "domain_clock_enable": self.clock_on,
            "domain_rst_n": self.domain_up,
            "cg_force": self.force_gates,
            "select_next": int(following == ON and self.domain_ok),
            "pwr_fail": self.pwr_fail,
        }

        # clock edge
        counting = self.state == RESET or (self.state == SETTLE and self.count != self.settle_cycles - 1)
        self.count = (self.count + 1) % 2048 if counting else 0
        self.good_sync = [self.rise_sync[1], self.good_sync[0]]
        self.rise_sync = [1, self.rise_sync[0]] if good else [0, 0]
        self.state = following
        self.request = int(following != OFF)
        self.clock_on = int(following == RESET or up_next)
        self.force_gates = int(following == RESET)
        self.pwr_fail = int((self.pwr_fail and not status_clear) or (fail and not fell_settling))
        if select_released:
            self.domain_up = int(up_next and self.domain_ok)
            self.domain_ok = int(arm or (self.domain_ok and following not in (OFF, WAIT_GOOD)))
        return outputs


# command line

def selftest():
    width, height = 128, 32
    rng = np.random.default_rng(7)
    frame = rng.integers(0, 4096, size=(height, width))
    cfg = {"width": width, "height": height, "bayer": 0, "gain_l1": 4, "gain_l0": 4}
    pyramid = pyramid_frame(frame, cfg)
    fallback = fallback_frame(frame, cfg)
    pyramid_sum = zlib.crc32(pyramid.astype("<u2").tobytes())
    fallback_sum = zlib.crc32(fallback.astype("<u2").tobytes())
    print(f"pyramid  {width}x{height} crc32 {pyramid_sum:08x}")
    print(f"fallback {width}x{height} crc32 {fallback_sum:08x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Demosaic reference model")
    parser.add_argument("--selftest", action="store_true", help="run a 128x32 frame through both paths")
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
