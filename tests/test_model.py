import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from im2col_model import WINDOW_COLUMNS, ConfigError, Layer, all_streams, slice_vectors  # noqa: E402


def counting_tile():
    # byte j of word a is (16 a + j) mod 256
    tile = []
    for address in range(2048):
        word = 0
        for j in range(16):
            word |= ((16 * address + j) & 0xFF) << (8 * j)
        tile.append(word)
    return tile


def pair(address, c):
    low = (16 * address + 2 * c) & 0xFF
    high = (16 * address + 2 * c + 1) & 0xFF
    return high << 8 | low


TILE = counting_tile()


# hand-worked vectors

def test_one_by_one_two_rows():
    layer = Layer(2, 2, kernel=1, run_rows=1)
    streams = all_streams(layer, TILE)
    assert [len(s) for s in streams] == [8, 8, 0, 0]
    # row 0: pixel (0, 0) is bank 0 index 0, pixel (0, 1) is bank 0 index 1
    for c in range(8):
        data, last = streams[0][c]
        assert data == pair(0, c) | pair(8, c) << 16
        assert last == (c == 7)
    # row 1 lies in bank 1
    data, _ = streams[1][3]
    assert data == pair(1, 3) | pair(9, 3) << 16


def test_padded_three_by_three():
    layer = Layer(3, 3, kernel=3, run_rows=1, pad_top=1, pad_bottom=1, pad_left=1, pad_right=1)
    assert (layer.out_width, layer.out_height) == (3, 3)
    stream = list(slice_vectors(layer, TILE, 0))
    assert len(stream) == 72
    # ky = 0 reads row -1, all padding
    assert all(data == 0 for data, _ in stream[:24])
    # ky = 1, kx = 0, c = 0: columns 1 and 2 read pixels (0, 0) and (0, 1)
    data, last = stream[24]
    assert data == pair(0, 0) << 16 | pair(8, 0) << 32
    assert not last
    # ky = 2, kx = 2, c = 7: columns 0 and 1 read pixels (1, 1) and (1, 2)
    data, last = stream[71]
    assert data == pair(9, 7) | pair(17, 7) << 16
    assert last
    assert [i for i, (_, last) in enumerate(stream) if last] == [71]


def test_address_wraps_and_pitches():
    layer = Layer(4, 10, groups=2, kernel=1, run_rows=7, base=250, row_pitch=9, group_pitch=3)
    # pixel (9, 2) of group 1: bank 1, index (250 + 9 + 3 + 2) mod 256 = 8
    assert layer.word_address(9, 2, 1) == 8 << 3 | 1
    assert layer.word_address(0, 0, 0) == 250 << 3


def test_stride_dilation_taps():
    layer = Layer(10, 10, kernel=3, stride=2, dilation=2, run_rows=1, pad_left=1, pad_right=2, pad_top=1,
                  pad_bottom=2)
    assert (layer.out_width, layer.out_height) == (5, 5)
    stream = list(slice_vectors(layer, TILE, 1))
    # slice 1 takes output row 1; ky = 1, kx = 2, c = 2 reads iy = 3 and ix = 2 ox + 3
    data, _ = stream[(1 * 3 + 2) * 8 + 2]
    expected = 0
    for ox in range(5):
        ix = 2 * ox + 3
        if ix < 10:
            expected |= pair(layer.word_address(3, ix, 0), 2) << (16 * ox)
    assert data == expected


def test_columns_beyond_output_width_are_zero():
    layer = Layer(WINDOW_COLUMNS + 4, 1, kernel=1, run_rows=1)
    stream = list(slice_vectors(layer, TILE, 0))
    assert len(stream) == 16
    data, _ = stream[8]
    assert data >> (16 * 4) == 0
    assert data & 0xFFFF == pair(WINDOW_COLUMNS << 3, 0)


def test_loop_order_groups_outside_rows():
    layer = Layer(2, 3, groups=2, kernel=1, run_rows=3, group_pitch=2)
    stream = list(slice_vectors(layer, TILE, 0))
    order = []
    for g in range(2):
        for y in range(3):
            order.append(layer.word_address(y, 0, g))
    assert [stream[8 * n][0] & 0xFFFF for n in range(6)] == [pair(a, 0) for a in order]


# range limits

LIMITS = [
    ("in_width", 1, 64, [0, 65]),
    ("in_height", 1, 255, [0]),
    ("groups", 1, 16, [0, 17]),
    ("kernel", 1, 7, [0, 8]),
    ("stride", 1, 4, [0, 5]),
    ("dilation", 1, 4, [0, 5]),
    ("pad_top", 0, 15, [16]),
    ("pad_bottom", 0, 15, [16]),
    ("pad_left", 0, 15, [16]),
    ("pad_right", 0, 15, [16]),
]


def roomy(**change):
    fields = dict(in_width=20, in_height=30, kernel=1, run_rows=1)
    fields.update(change)
    return Layer(**fields)


@pytest.mark.parametrize("name,low,high,refused", LIMITS)
def test_field_limits(name, low, high, refused):
    for value in (low, high):
        change = {name: value}
        if name == "kernel":
            change.update(in_width=40, in_height=40)
        roomy(**change).check()
    for value in refused:
        with pytest.raises(ConfigError):
            roomy(**{name: value}).check()


def test_run_rows_values():
    for value in (1, 3, 5, 7):
        roomy(run_rows=value).check()
    for value in (0, 2, 4, 6):
        with pytest.raises(ConfigError):
            roomy(run_rows=value).check()


def test_padded_input_against_dilated_kernel():
    # reach of K = 3 at d = 4 is 9
    Layer(7, 9, kernel=3, dilation=4, pad_left=1, pad_right=1).check()
    assert Layer(7, 9, kernel=3, dilation=4, pad_left=1, pad_right=1).out_width == 1
    with pytest.raises(ConfigError):
        Layer(7, 9, kernel=3, dilation=4, pad_left=1).check()
    with pytest.raises(ConfigError):
        Layer(9, 8, kernel=3, dilation=4).check()
    Layer(9, 8, kernel=3, dilation=4, pad_bottom=1).check()


def test_out_width_limit():
    assert Layer(64, 1, kernel=1).out_width == 64
    assert Layer(50, 3, kernel=3, pad_left=8, pad_right=8).out_width == 64
    with pytest.raises(ConfigError):
        Layer(64, 1, kernel=1, pad_right=1).check()
    with pytest.raises(ConfigError):
        Layer(64, 3, kernel=3, pad_left=2, pad_right=1).check()
    assert Layer(64, 1, kernel=1, stride=2, pad_left=15, pad_right=15).out_width == 47


def test_out_height_extremes():
    assert Layer(1, 255, kernel=1, pad_top=15, pad_bottom=15).out_height == 285
    layer = Layer(1, 1, kernel=7, dilation=4, pad_top=15, pad_bottom=10, pad_left=15, pad_right=10)
    assert (layer.out_width, layer.out_height) == (2, 2)


def test_register_fields_round_trip():
    layer = Layer(64, 255, groups=16, kernel=7, stride=4, dilation=4, run_rows=7, pad_top=15, pad_bottom=14,
                  pad_left=13, pad_right=12, base=255, row_pitch=254, group_pitch=253)
    registers = layer.registers()
    assert registers == {"SHAPE": 0x10FF40, "KERNEL": 0x7447, "PADDING": 0xCDEF, "BASE": 0xFDFEFF}
    assert layer.fits_registers()


# run dealing and row order

def test_runs_dealt_to_slices():
    layer = Layer(4, 23, kernel=1, run_rows=3)
    assert layer.runs() == 8
    assert layer.slice_rows(0) == [0, 1, 2, 12, 13, 14]
    assert layer.slice_rows(3) == [9, 10, 11, 21, 22]
    assert sorted(sum((layer.slice_rows(k) for k in range(4)), [])) == list(range(23))


def test_slice_without_rows():
    layer = Layer(4, 5, kernel=1, run_rows=5)
    assert [layer.vector_count(k) for k in range(4)] == [40, 0, 0, 0]


ROW_ORDERS = [
    # stride, dilation, period, order of a run of 7 rows
    (1, 1, 1, [0, 1, 2, 3, 4, 5, 6]),
    (2, 2, 1, [0, 1, 2, 3, 4, 5, 6]),
    (4, 2, 1, [0, 1, 2, 3, 4, 5, 6]),
    (3, 3, 1, [0, 1, 2, 3, 4, 5, 6]),
    (1, 2, 2, [0, 2, 4, 6, 1, 3, 5]),
    (3, 2, 2, [0, 2, 4, 6, 1, 3, 5]),
    (2, 4, 2, [0, 2, 4, 6, 1, 3, 5]),
    (1, 3, 3, [0, 3, 6, 1, 4, 2, 5]),
    (2, 3, 3, [0, 3, 6, 1, 4, 2, 5]),
    (1, 4, 4, [0, 4, 1, 5, 2, 6, 3]),
    (3, 4, 4, [0, 4, 1, 5, 2, 6, 3]),
]


@pytest.mark.parametrize("stride,dilation,period,order", ROW_ORDERS)
def test_row_order(stride, dilation, period, order):
    height = 13 * stride + dilation * 2 + 1
    layer = Layer(16, height, kernel=3, stride=stride, dilation=dilation, run_rows=7)
    assert layer.out_height == 14
    assert layer.row_period() == period
    assert layer.run_rows_in_order(0) == order
    assert layer.run_rows_in_order(1) == [7 + y for y in order]


def test_row_order_short_run():
    # last run holds rows 14 and 15 of a run that would start at 14
    layer = Layer(16, 24, kernel=3, dilation=4, run_rows=7)
    assert layer.out_height == 16
    assert layer.run_rows_in_order(2) == [14, 15]
    layer = Layer(16, 27, kernel=3, dilation=4, run_rows=7)
    assert layer.run_rows_in_order(2) == [14, 18, 15, 16, 17]


def test_row_order_in_stream():
    layer = Layer(5, 13, kernel=3, dilation=2, run_rows=5)
    stream = list(slice_vectors(layer, TILE, 0))
    # ky = 0, kx = 0 of each row reads input row y at ix = 0
    rows = [0, 2, 4, 1, 3]
    for n, y in enumerate(rows):
        data, _ = stream[n * 72]
        assert data & 0xFFFF == pair(layer.word_address(y, 0, 0), 0)


# committed cases

def test_cases_match_generator(tmp_path):
    root = Path(__file__).resolve().parent.parent
    subprocess.run([sys.executable, str(root / "model" / "make_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = root / "tests" / "cases"
    for generated in sorted(tmp_path.glob("*.hex")):
        assert generated.read_bytes() == (committed / generated.name).read_bytes(), generated.name


# rate figures of the specification, section Rates

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from make_cases import ALIGNED_START, CASES, floor_cycles, rate_cycles, rate_figure  # noqa: E402


def table_layer(kernel, stride, dilation=1):
    # 64-pixel rows, padding d (K - 1) split evenly, runs of 5 rows
    pad = dilation * (kernel - 1)
    return Layer(64, 40, kernel=kernel, stride=stride, dilation=dilation, run_rows=5, pad_top=pad // 2,
                 pad_bottom=pad - pad // 2, pad_left=pad // 2, pad_right=pad - pad // 2)


@pytest.mark.parametrize("kernel, stride, dilation, figure", [
    (3, 1, 1, 1000), (1, 1, 1, 750), (1, 2, 1, 750), (1, 3, 1, 727), (1, 4, 1, 1000),
    (2, 2, 1, 750), (3, 2, 1, 1000), (3, 2, 2, 1000), (3, 4, 1, 1000), (3, 3, 3, 1000),
])
def test_rate_table(kernel, stride, dilation, figure):
    assert rate_figure(table_layer(kernel, stride, dilation), [0]) == figure


def test_rate_refill_and_limit():
    # 7x7 with every row inside: each new group claims the slots of the last
    # as they are released, within the 2 cycles of a 7x7 refill
    layer = Layer(12, 9, groups=3, kernel=7, run_rows=1, pad_left=3, pad_right=3)
    passes = layer.vectors_per_pass()
    assert rate_cycles(layer, 0) == 3 * passes + 2 * 2
    assert floor_cycles(layer, 0) == 3 * passes + 2 * 2
    # smaller kernels keep the estimate of 20 cycles a refill
    layer = Layer(12, 7, groups=4, kernel=5, run_rows=1, pad_left=2, pad_right=2)
    assert rate_cycles(layer, 0) == 4 * layer.vectors_per_pass() + 3 * 20


def test_aligned_cases_are_cases():
    # the bench holds these cases to one start cycle for every slice
    assert ALIGNED_START <= set(CASES)
    assert all(CASES[name].total_vectors() > 0 for name in ALIGNED_START)
