import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import demosaic_model as model
from demosaic_model import BufferFault, LineBuffer


def config(width, height, bayer=0, gain_l1=4, gain_l0=4):
    return {"width": width, "height": height, "bayer": bayer, "gain_l1": gain_l1, "gain_l0": gain_l0}


def flat_mosaic(height, width, bayer, red, green, blue):
    values = {"R": red, "G": green, "B": blue}
    return np.array([[values[model.site_color(y, x, bayer)] for x in range(width)] for y in range(height)])


def random_frame(height, width, seed):
    return np.random.default_rng(seed).integers(0, 4096, size=(height, width))


# whole-frame form of the same rules, without line buffers

def direct_pyramid(frame, cfg, directions):
    width, height, bayer = cfg["width"], cfg["height"], cfg["bayer"]
    m0 = frame.astype(int).tolist()

    def downsample(rows, out_height, out_width):
        out = []
        for r in range(out_height):
            top = 2 * r - r % 2
            line = []
            for k in range(out_width):
                left = 2 * k - k % 2
                line.append((rows[top][left] + rows[top][left + 2] + rows[top + 2][left]
                             + rows[top + 2][left + 2] + 2) >> 2)
            out.append(line)
        return out

    width1, width2 = width // 2, width // 4
    m1 = downsample(m0, height // 2, width1)
    m2 = downsample(m1, height // 4, width2)

    def formed_at(r):
        return 2 * r + 2 if r % 2 == 0 else 2 * r + 1

    def chroma(rows, m):
        even, odd = sorted(rows, key=lambda s: s % 2)

        def d(column):
            column = model.mirror(column, width2)
            return model.pair_difference(m2[even][column], m2[odd][column], 0, column, bayer)

        own = model.sat12((2 * d(m) + 2) >> 2)
        other = model.sat12((d(m - 1) + d(m + 1) + 2) >> 2)
        return (own, other) if model.field_is_red(m, bayer) else (other, own)

    cd = {}
    for r in range(1, height // 2):
        y = formed_at(r)
        k = y // 8
        base_rows = (2 * k - 1, 2 * k) if y % 8 == 7 else (2 * k - 2, 2 * k - 1)
        has_base = min(base_rows) >= 0
        upper = r if r == 1 else r - 2
        line = []
        for column in range(width1):
            window = [[m1[row][model.mirror(column + j, width1)] for j in range(-2, 3)]
                      for row in (upper, r - 1, r)]
            base = chroma(base_rows, column >> 1) if has_base else (0, 0)
            line.append(model.edge_kernel(window, r % 2, column % 2, bayer, base[0], base[1],
                                          has_base, cfg["gain_l1"], directions))
        cd[r] = line

    image = np.zeros((height, width, 3), dtype=np.uint16)
    for c in range(height):
        y = c + 2
        if y % 4 in (2, 3):
            r = 2 * (y // 4) + y % 4 - 2
            lines = [cd.get(r - 1), cd.get(r)]
        else:
            lines = [cd.get(2 * (y // 4) - 1)]
        lines = [line for line in lines if line is not None]
        for x in range(width):
            window = [[m0[model.mirror(row, height)][model.mirror(x + j, width)] for j in range(-2, 3)]
                      for row in (c - 2, c - 1, c)]
            values = [line[x >> 1] for line in lines]
            if len(values) == 2:
                base = tuple((values[0][i] + values[1][i] + 1) >> 1 for i in range(2))
            elif values:
                base = values[0]
            else:
                base = (0, 0)
            cdr, cdb = model.edge_kernel(window, c % 2, x % 2, bayer, base[0], base[1],
                                         bool(values), cfg["gain_l0"], directions)
            image[c, x] = model.fusion(m0[c][x], c % 2, x % 2, bayer, cdr, cdb)
    return image


# flat fields

@pytest.mark.parametrize("bayer", range(4))
@pytest.mark.parametrize("color", [(3600, 900, 0), (3600, 900, 900), (200, 3000, 4094), (4094, 4094, 4094)])
def test_flat_field_is_exact(bayer, color):
    frame = flat_mosaic(32, 64, bayer, *color)
    cfg = config(64, 32, bayer)
    for image in (model.pyramid_frame(frame, cfg), model.fallback_frame(frame, cfg)):
        assert (image == np.array(color)).all()


def test_flat_red_keeps_saturated_difference():
    frame = flat_mosaic(16, 64, 0, 3600, 900, 0)
    image = model.pyramid_frame(frame, config(64, 16))
    assert (image[..., 0] == 3600).all()


def test_odd_difference_loses_one_code():
    # halved storage drops the low bit of an odd difference
    frame = flat_mosaic(16, 64, 0, 1001, 2000, 1000)
    image = model.pyramid_frame(frame, config(64, 16)).astype(int)
    error = np.abs(image - np.array([1001, 2000, 1000])).max(axis=(0, 1))
    assert list(error) == [1, 1, 1]


# streaming against the whole-frame form

@pytest.mark.parametrize("bayer,gains,directions", [(0, (4, 4), 4), (1, (8, 0), 2), (2, (3, 12), 8), (3, (0, 8), 5)])
def test_stream_matches_direct(bayer, gains, directions):
    frame = random_frame(32, 64, bayer)
    cfg = config(64, 32, bayer, *gains)
    assert (model.pyramid_frame(frame, cfg, directions) == direct_pyramid(frame, cfg, directions)).all()


def test_stream_matches_direct_smooth():
    y, x = np.mgrid[0:48, 0:64]
    frame = (2000 + 1500 * np.sin(x / 5.0 + y / 7.0)).astype(int)
    cfg = config(64, 48, 2, 5, 3)
    assert (model.pyramid_frame(frame, cfg) == direct_pyramid(frame, cfg, 4)).all()


# full-size and bench-size frames

@pytest.mark.parametrize("width,height", [(1920, 16), (128, 32)])
def test_frames_run_without_fault(width, height):
    frame = random_frame(height, width, width)
    cfg = config(width, height, 3)
    assert model.pyramid_frame(frame, cfg).shape == (height, width, 3)
    assert model.fallback_frame(frame, cfg).shape == (height, width, 3)


@pytest.mark.parametrize("directions", [2, 4, 8])
def test_edge_directions(directions):
    frame = random_frame(16, 64, directions)
    image = model.pyramid_frame(frame, config(64, 16), directions)
    assert image.max() <= 4095


@pytest.mark.parametrize("directions", [1, 9])
def test_edge_directions_out_of_range(directions):
    with pytest.raises(ValueError):
        model.pyramid_frame(random_frame(16, 64, 0), config(64, 16), directions)


def test_stale_frame_does_not_reach_output():
    state = model.new_pyramid_state()
    store = model.new_l0_store()
    cfg = config(128, 32, 1)
    first = random_frame(32, 128, 11)
    second = random_frame(32, 128, 12)
    model.pyramid_frame(first, cfg, state=state, store=store)
    again = model.pyramid_frame(second, cfg, state=state, store=store)
    assert (again == model.pyramid_frame(second, cfg)).all()


# buffer checks

def test_read_outside_capacity_fails():
    for buffer in (model.new_l0_store(), *model.new_pyramid_state().values()):
        buffer.new_frame()
        buffer.write(0, buffer.capacity - 1, 1)
        assert buffer.read(0, buffer.capacity - 1) == 1
        with pytest.raises(BufferFault, match="capacity"):
            buffer.read(0, buffer.capacity)
        with pytest.raises(BufferFault, match="capacity"):
            buffer.read(0, -1)


def test_capacities_match_memories():
    state = model.new_pyramid_state()
    assert model.new_l0_store().capacity == 2048
    assert state["l1"].capacity == 1024
    assert state["cd"].capacity == 1024
    assert state["l2"].capacity == 512


def test_read_of_unflagged_line_fails():
    buffer = LineBuffer("l1", 2, 1024)
    buffer.new_frame()
    buffer.write(3, 10, 5)
    buffer.new_frame()
    with pytest.raises(BufferFault, match="not written this frame"):
        buffer.read(3, 10)


def test_read_of_line_not_held_fails():
    buffer = LineBuffer("l1", 2, 1024)
    buffer.new_frame()
    buffer.write(1, 10, 5)
    with pytest.raises(BufferFault, match="not held"):
        buffer.read(3, 10)
    buffer.write(3, 10, 6)
    with pytest.raises(BufferFault, match="not held"):
        buffer.read(1, 10)


def test_stale_column_of_same_line_fails():
    buffer = LineBuffer("l2", 2, 512)
    buffer.new_frame()
    buffer.write(0, 20, 5)
    buffer.new_frame()
    buffer.write(0, 0, 5)
    with pytest.raises(BufferFault, match="not held"):
        buffer.read(0, 20)


def test_read_of_invalid_line_fails():
    buffer = LineBuffer("cd", 1, 1024)
    buffer.new_frame()
    buffer.write(0, 4, (0, 0), valid=False)
    with pytest.raises(BufferFault, match="invalid"):
        buffer.read(0, 4)


def test_wrong_l2_base_order_fails(monkeypatch):
    # the base of rows 2k-2 and 2k-1 at y mod 8 = 7 reads a row already overwritten
    monkeypatch.setattr(model, "l2_base_rows", lambda y: (2 * (y // 8) - 2, 2 * (y // 8) - 1))
    with pytest.raises(BufferFault, match="not held"):
        model.pyramid_frame(random_frame(16, 64, 3), config(64, 16))


def test_early_l2_base_fails(monkeypatch):
    # a base before the first l2 pair of the frame reads unwritten lines
    monkeypatch.setattr(model, "l2_base_present", lambda y: True)
    with pytest.raises(BufferFault, match="not written this frame"):
        model.pyramid_frame(random_frame(16, 64, 4), config(64, 16))


def test_counting_row_zero_fails(monkeypatch):
    monkeypatch.setattr(model, "cd_row_counts", lambda row: row >= 0)
    with pytest.raises(BufferFault, match="invalid"):
        model.pyramid_frame(random_frame(16, 64, 5), config(64, 16))


def test_previous_frame_line_fails(monkeypatch):
    state = model.new_pyramid_state()
    model.pyramid_frame(random_frame(16, 64, 6), config(64, 16), state=state)
    monkeypatch.setattr(model, "l2_base_present", lambda y: y >= 6)
    with pytest.raises(BufferFault, match="not written this frame"):
        model.pyramid_frame(random_frame(16, 64, 7), config(64, 16), state=state)


# kernel, fusion and fallback

def test_kernel_gain_and_base():
    window = [[100, 900, 110, 905, 120], [900, 200, 905, 210, 910], [130, 915, 140, 920, 150]]
    local = model.edge_kernel(window, 0, 0, 0, 0, 0, False, 4, 4)
    assert model.edge_kernel(window, 0, 0, 0, 300, -300, True, 8, 4) == local
    assert model.edge_kernel(window, 0, 0, 0, 300, -300, True, 15, 4) == local
    assert model.edge_kernel(window, 0, 0, 0, 300, -300, True, 0, 4) == (300, -300)
    half = model.edge_kernel(window, 0, 0, 0, 300, -300, True, 4, 4)
    assert half == tuple(model.sat12(b + (((v - b) * 4 + 4) >> 3)) for v, b in zip(local, (300, -300)))


def test_kernel_tie_takes_lowest_direction():
    # horizontal and vertical both have zero gradient, the vertical sum differs
    window = [[100, 900, 500, 900, 100], [900, 200, 900, 200, 900], [100, 900, 100, 900, 100]]
    assert model.edge_kernel(window, 0, 0, 0, 0, 0, False, 4, 8) == (-400, -350)
    assert model.edge_kernel(window, 0, 0, 0, 0, 0, False, 4, 2) == (-400, -350)


def test_fusion_clips_red_and_blue():
    assert model.fusion(4000, 0, 1, 0, 2047, -2048) == (4095, 4000, 0)
    assert model.fusion(100, 0, 0, 0, -1000, 0) == (100, 2100, 2100)
    assert model.fusion(0, 1, 1, 0, 0, 2047) == (0, 0, 0)


@pytest.mark.parametrize("bayer", range(4))
def test_fallback_formulas(bayer):
    window = [[1, 2, 3], [4, 50, 6], [7, 8, 9]]
    for row_parity in (0, 1):
        for col_parity in (0, 1):
            red, green, blue = model.fallback_pixel(window, row_parity, col_parity, bayer)
            color = model.site_color(row_parity, col_parity, bayer)
            if color == "R":
                assert (red, green, blue) == (50, 5, 5)
            elif color == "B":
                assert (red, green, blue) == (5, 5, 50)
            else:
                assert (red, green, blue) == (5, 50, 5)
    window = [[1, 10, 3], [20, 50, 60], [7, 31, 9]]
    red, green, blue = model.fallback_pixel(window, 0, 1, 0)
    assert (red, green, blue) == (40, 50, 21)


def test_column_stream_mirrors_rows():
    frame = np.arange(16 * 64).reshape(16, 64)
    lines = list(model.column_stream(frame, 16, 64))
    assert len(lines) == 18
    assert lines[2][5] == [frame[2, 5], frame[1, 5], frame[0, 5], frame[1, 5], frame[2, 5]]
    assert lines[3][5] == [frame[1, 5], frame[0, 5], frame[1, 5], frame[2, 5], frame[3, 5]]
    assert lines[16][5] == [frame[12, 5], frame[13, 5], frame[14, 5], frame[15, 5], frame[14, 5]]
    assert lines[17][5] == [frame[13, 5], frame[14, 5], frame[15, 5], frame[14, 5], frame[13, 5]]
    assert lines[0][5][:2] == [0, 0]


# framing

def test_line_fill_rules():
    assert model.received_line([1, 2, None, 4, 5, 6, 7, 8, 9], 8) == ([1, 2, 2, 2, 2, 2, 2, 2], {"gap"})
    assert model.received_line([1, 2, None, 4], 8) == ([1, 2, 2, 2, 2, 2, 2, 2], {"gap", "short_line"})
    assert model.received_line([1, 2, 3], 8) == ([1, 2, 3, 3, 3, 3, 3, 3], {"short_line"})
    assert model.received_line(list(range(10)), 8) == (list(range(8)), {"long_line"})


def test_frame_fill_rules():
    errors = set()
    frame = model.frame_from_lines([[7] * 64] * 10, 64, 16, errors)
    assert errors == {"early_sof"}
    assert (frame[:10] == 7).all() and (frame[10:] == 0).all()
    errors = set()
    frame = model.frame_from_lines([[y] * 64 for y in range(18)], 64, 16, errors)
    assert errors == {"long_frame"}
    assert frame[15, 0] == 15


# power sequence and ring

def power_up(settle_cycles, rise_cycle=20, cycles=None, fall=None, enable_until=None):
    sequencer = model.PowerSequencer(settle_cycles)
    states = []
    failed = 0
    for cycle in range(cycles or settle_cycles + rise_cycle + 60):
        good = cycle >= rise_cycle and not (fall and fall[0] <= cycle < fall[1])
        enable = enable_until is None or cycle < enable_until
        outputs = sequencer.cycle(int(good), int(enable))
        states.append(outputs["state"])
        failed |= outputs["pwr_fail"]
    return states, failed


@pytest.mark.parametrize("release", ["1.1", "1.2", "2.0"])
def test_first_reset_cycle_after_the_rise(release):
    settle = model.RELEASES[release]["settle_cycles"]
    states, failed = power_up(settle)
    least, most = model.reset_delay_range(settle)

    # the rise lies in the middle of cycle 20
    periods = states.index(model.RESET) - 20.5
    assert least <= periods <= most
    assert states.index(model.WARM) - states.index(model.RESET) == model.DOMAIN_RESET_CYCLES
    assert not failed
    if settle:
        assert states.count(model.SETTLE) == settle


def test_settle_wait_covers_the_rail():
    least, most = model.reset_delay_range(model.RELEASES["2.0"]["settle_cycles"])
    assert (least, most) == (1097, 1100)
    assert least * model.PCLK_PERIOD_NS >= 8000.0
    assert most * model.PCLK_PERIOD_NS < 8030.0
    assert model.reset_delay_range(0) == (4, 7)


def test_fall_in_the_last_wait_cycle():
    settle = model.RELEASES["2.0"]["settle_cycles"]

    # seen in the last SETTLE cycle: back to WAIT_GOOD without pwr_fail
    states, failed = power_up(settle, cycles=settle + 80, fall=(20 + settle + 2, 20 + settle + 40))
    assert not failed
    assert model.RESET not in states[:20 + settle + 40]
    assert states[20 + settle + 5] == model.WAIT_GOOD

    # at the pin in the wait's last cycle it is seen in the first two RESET
    # cycles, and still sets no pwr_fail
    for offset in (3, 4):
        states, failed = power_up(settle, cycles=settle + 80, fall=(20 + settle + offset, 20 + settle + 40))
        assert not failed
        assert states.index(model.RESET) == 20 + settle + 5
        assert states[20 + settle + offset + 4] == model.WAIT_GOOD

    # in the first RESET cycle it sets pwr_fail
    states, failed = power_up(settle, cycles=settle + 80, fall=(20 + settle + 5, 20 + settle + 40))
    assert failed


def test_wait_restarts_after_a_fall():
    settle = model.RELEASES["2.0"]["settle_cycles"]
    states, failed = power_up(settle, cycles=2 * settle + 200, fall=(500, 520))
    assert not failed
    assert states.index(model.RESET) == 520 + settle + 5


def test_enable_cleared_in_the_wait():
    settle = model.RELEASES["2.0"]["settle_cycles"]
    states, failed = power_up(settle, cycles=settle + 200, enable_until=400)
    assert states[400] == model.SETTLE
    assert states[401] == model.OFF
    assert model.RESET not in states
    assert not failed


def test_ring_reset_word():
    assert model.ring_reset_word(model.RELEASES["1.1"]["revision"]) == 0x08008821C780
    assert model.ring_reset_word(model.RELEASES["1.2"]["revision"]) == 0x28008821C780
    assert model.ring_reset_word(model.RELEASES["2.0"]["revision"]) == 0x48008821C780
