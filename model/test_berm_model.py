# ---------------------------------------------------------------------------
# test_berm_model.py    Hand-worked cases for the reference model
# ---------------------------------------------------------------------------

import pytest

import berm_model as model
from berm_model import BermModel

ONE = 1 << 14


# ---------------------------------------------------------------------------
# Test setup
# ---------------------------------------------------------------------------

def empty_matrix():
    return [[0] * 16 for _ in range(12)]


def identity_matrix():
    matrix = empty_matrix()
    for coordinate in range(12):
        matrix[coordinate][coordinate] = ONE
    return matrix


def load_words(block, base, words):
    for index, word in enumerate(words):
        assert block.write(base + 8 * index, word & 0xFFFFFFFF)
        assert block.write(base + 8 * index + 4, word >> 32)


def load_matrix(block, matrix):
    load_words(block, 0x1000, model.pack_coefficients(matrix, block.lanes))


def error_words(error_x=0, error_y=0, error_rz=0):
    # With the identity matrix and zero reticle words the errors equal these words
    words = [0] * 16
    words[0] = error_x
    words[1] = error_y
    words[5] = error_rz
    return words


def scanning_block(bin_cfg, learn=False, gain=0, lead=0):
    block = BermModel()
    load_matrix(block, identity_matrix())
    block.write(model.BIN_CFG, bin_cfg)
    block.write(model.CTRL, int(learn))
    block.write(model.ILC_GAIN, gain)
    block.write(model.ILC_LEAD, lead)
    return block


def preload_page(block, page, entry):
    for index in range(512):
        block.memories[page][index] = model.page_word(*entry(index))


# ---------------------------------------------------------------------------
# Fusion
# ---------------------------------------------------------------------------

def test_single_coefficient_rounds_half_up():
    matrix = empty_matrix()
    matrix[3][7] = 0x2000
    words = [0] * 16

    # 7 * 0.5 = 3.5 rounds to 4, and -3.5 rounds to -3
    words[7] = 7
    assert model.fuse(matrix, words) == [0, 0, 0, 4] + [0] * 8
    words[7] = -7
    assert model.fuse(matrix, words)[3] == -3

    # 1000 * 1.0 + 0.5 LSB of rounding stays 1000
    matrix[3][7] = ONE
    words[7] = 1000
    assert model.fuse(matrix, words)[3] == 1000


def test_coefficient_ram_layout():
    matrix = empty_matrix()
    matrix[5][2] = 0x1234

    # LANES = 4: address 2 * 3 + 5 // 4 = 7, lane 1
    image = model.pack_coefficients(matrix, 4)
    assert image[7] == 0x1234 << 16
    assert sum(1 for word in image if word) == 1

    # LANES = 3: address 2 * 4 + 5 // 3 = 9, lane 2
    image = model.pack_coefficients(matrix, 3)
    assert image[9] == 0x1234 << 32
    assert model.unpack_coefficients(image, 3) == matrix


def test_coefficients_through_window_lanes_3():
    block = BermModel(lanes=3)
    matrix = empty_matrix()
    matrix[5][2] = 0x1234
    load_matrix(block, matrix)
    assert block.read(0x1000 + 8 * 9) == 0
    assert block.read(0x1000 + 8 * 9 + 4) == 0x1234

    words = [0] * 16
    words[2] = ONE
    output = block.frame(words)
    assert output[5] == (5, 0x1234)


def test_fusion_saturates_at_full_scale():
    matrix = empty_matrix()
    matrix[0] = [0x7FFF] * 16
    matrix[1] = [-0x8000] * 16
    words = [0x7FFFFFFF] * 16

    # 16 * 32767 * (2^31 - 1) / 2^14 is about 6.9e10, past both limits
    coordinates = model.fuse(matrix, words)
    assert coordinates[0] == 0x7FFFFFFF
    assert coordinates[1] == -0x80000000


# ---------------------------------------------------------------------------
# Error former
# ---------------------------------------------------------------------------

def test_error_rounding():
    assert model.form_error(1000, 4000) == 0
    assert model.form_error(0, 2) == -1
    assert model.form_error(0, -2) == 0
    assert model.form_error(0, 5) == -1
    assert model.form_error(0, -6) == 1


def test_error_full_scale():
    # (2^31 - 1 + 2) >> 2 = 2^29 needs the wider sum
    assert model.form_error(0, 0x7FFFFFFF) == -131072
    assert model.form_error(0x7FFFFFFF, -0x80000000) == 131071
    assert model.form_error(131072, 0) == 131071
    assert model.form_error(-131073, 0) == -131072


def test_servo_words():
    block = BermModel()
    load_matrix(block, identity_matrix())
    words = [0] * 16
    words[0] = -1
    words[6] = 8
    output = block.frame(words)

    # error x = -1 - ((8 + 2) >> 2) = -3, sign-extended
    assert [tag for tag, _ in output] == list(range(15))
    assert output[0] == (0, 0xFFFFFFFF)
    assert output[6] == (6, 8)
    assert output[12] == (12, 0xFFFFFFFD)
    assert output[13] == (13, 0)


# ---------------------------------------------------------------------------
# Grid correction
# ---------------------------------------------------------------------------

def test_grid_axis_points():
    # Exactly at the first and last points, and at half a cell
    assert model.grid_axis(0, 0, 16, 30) == (0, 0)
    assert model.grid_axis(31 << 16, 0, 16, 30) == (30, 256)
    assert model.grid_axis((2 << 16) + (1 << 15), 0, 16, 30) == (2, 128)
    assert model.grid_axis(15 << 16, 0, 16, 14) == (14, 256)


def test_grid_axis_clamps():
    assert model.grid_axis(-5, 0, 16, 30) == (0, 0)
    assert model.grid_axis(40 << 16, 0, 16, 30) == (30, 256)

    # 0x7FFFFFFF - (-2^31) = 2^32 - 1 wraps negative in 32 bits
    assert model.grid_axis(0x7FFFFFFF, 0x80000000, 16, 30) == (30, 256)

    # A shift of 3 reads as 8: 0x1FF gives cell 1 and weight 255
    assert model.grid_axis(0x1FF, 0, 3, 30) == (1, 255)


def test_interpolation():
    # Half way between 100 and 201 is 150.5, which rounds up
    assert model.interpolate(100, 201, 0, 0, 128, 0) == 151

    # Centre of the cell: (10 + 20 + 30 + 41) / 4 = 25.25
    assert model.interpolate(10, 20, 30, 41, 128, 128) == 25

    # Exactly on a corner
    assert model.interpolate(7, -9, 11, -1234, 256, 256) == -1234
    assert model.interpolate(-32768, -32768, -32768, -32768, 77, 200) == -32768
    assert model.interpolate(32767, 32767, 32767, 32767, 77, 200) == 32767


def test_grid_correction_in_frame():
    block = BermModel()
    matrix = identity_matrix()
    matrix[10][10] = 0
    matrix[10][13] = ONE
    load_matrix(block, matrix)

    # Head 1 in map 0 bits [31:16], head 5 in map 1 bits [31:16]
    map0 = [0] * 512
    map1 = [0] * 512
    map0[model.map_address(2, 0)] = 100 << 16
    map0[model.map_address(3, 0)] = 201 << 16
    map1[model.map_address(2, 0)] = (-40 & 0xFFFF) << 16
    map1[model.map_address(3, 0)] = (-41 & 0xFFFF) << 16
    load_words(block, 0x2000, map0)
    load_words(block, 0x3000, map1)

    # The stepping frame leaves the position half way into cell 2
    words = [0] * 16
    words[0] = (2 << 16) + (1 << 15)
    words[9] = 1000
    words[13] = 1000
    stepping = block.frame(words)
    assert stepping[9] == (9, 1000)
    assert stepping[10] == (10, 1000)

    # -40.5 rounds up to -40
    block.strobe(start=True)
    scanning = block.frame(words)
    assert scanning[9] == (9, 1151)
    assert scanning[10] == (10, 960)


def test_correction_saturates_word():
    corrections = [151] + [-5] * 7
    words = [0] * 8 + [0x7FFFFFFF] + [-0x80000000] * 7
    corrected = model.correct_words(words, corrections)
    assert corrected[8] == 0x7FFFFFFF
    assert corrected[9] == -0x80000000


# ---------------------------------------------------------------------------
# MA/MSD
# ---------------------------------------------------------------------------

def test_window_of_two_bins():
    block = scanning_block(bin_cfg=1 << 8)
    block.strobe(start=True)
    block.frame(error_words(3, -3))
    assert block.metrics_words == []

    # Bin 1: x 3, 5 gives MA 4, MSD isqrt(68 - 64) / 2 = 1
    # y -3, -4 gives MA (-7 + 1) >> 1 = -3, MSD isqrt(50 - 49) / 2 = 0
    block.frame(error_words(5, -4))
    assert block.metrics_words == [
        (0, 0x0800004),
        (1, 0x0800001),
        (2, 0x0FFFFFD),
        (3, 0x0800000),
    ]

    # Bin 2 drops bin 0: x 5, 10 gives MA 7.5 -> 8, MSD isqrt(250 - 225) / 2 = 2
    # y -4, 6 gives MA 1, MSD isqrt(104 - 4) / 2 = 5
    block.frame(error_words(10, 6))
    assert block.metrics_words[4:] == [
        (0, 0x1000008),
        (1, 0x1000002),
        (2, 0x1000001),
        (3, 0x1000005),
    ]


def test_bin_of_two_frames():
    block = scanning_block(bin_cfg=1)
    block.strobe(start=True)
    block.frame(error_words(3))
    block.frame(error_words(4))

    # S1 = 7, S2 = 25, N = 2
    assert block.metrics_words[0] == (0, 4)
    assert block.metrics_words[1] == (1, 0)


def test_metrics_full_scale():
    block = scanning_block(bin_cfg=4)
    block.strobe(start=True)
    for _ in range(16):
        block.frame(error_words(-0x7FFFFFFF, 0x7FFFFFFF))

    # Errors saturate to -131072 and 131071, so S1 x = -2^21 and S2 x = 2^38
    assert block.metrics_words == [
        (0, 0x7E0000),
        (1, 0),
        (2, 0x01FFFF),
        (3, 0),
    ]


def test_history_cleared_by_new_scan():
    block = scanning_block(bin_cfg=2 << 8)
    block.strobe(start=True)
    for _ in range(6):
        block.frame(error_words(1000))
    block.strobe(end=True)

    # A second scan with zero error must not subtract the first scan's bins
    block.metrics.words.clear()
    block.strobe(start=True)
    for _ in range(5):
        block.frame(error_words(0))
    assert [value for _, value in block.metrics_words] == [
        3 << 23, 3 << 23, 3 << 23, 3 << 23,
        4 << 23, 4 << 23, 4 << 23, 4 << 23,
    ]


def test_window_512_past_1024_bins():
    block = scanning_block(bin_cfg=9 << 8)
    block.strobe(start=True)
    for bin_number in range(1098):
        block.frame(error_words(bin_number % 4))

    # Each window holds 128 bins of 0, 1, 2 and 3: S1 = 768, S2 = 1792
    # MA = (768 + 256) >> 9 = 2, MSD = isqrt(917504 - 589824) >> 9 = 572 >> 9 = 1
    words = block.metrics_words
    assert len(words) == 4 * (1098 - 511)
    assert words[0] == (0, (511 << 23) | 2)
    assert words[1] == (1, (511 << 23) | 1)

    # Last bin 1097 carries 1097 mod 512 = 73
    assert words[-4] == (0, (73 << 23) | 2)
    assert words[-3] == (1, (73 << 23) | 1)
    assert words[-2] == (2, 73 << 23)
    assert words[-1] == (3, 73 << 23)


def test_partial_bin_dropped():
    block = scanning_block(bin_cfg=1)
    block.strobe(start=True)
    block.frame(error_words(100))
    block.strobe(start=True)
    block.frame(error_words(1))
    block.frame(error_words(2))

    # Only the second scan's bin of (1, 2) comes out: MA 1.5 -> 2
    assert block.metrics_words[0] == (0, 2)
    assert len(block.metrics_words) == 4


# ---------------------------------------------------------------------------
# Iterative learning
# ---------------------------------------------------------------------------

def test_playback_interpolation():
    # x from 100 to 200 and y from 10 to 7 over four frames
    assert [model.playback(100, 200, k, 2) for k in range(4)] == [100, 125, 150, 175]
    assert [model.playback(10, 7, k, 2) for k in range(4)] == [10, 9, 9, 8]
    assert model.playback(-5, 300, 0, 0) == -5
    assert model.playback(321, None, 3, 2) == 321


def test_playback_in_frames():
    block = scanning_block(bin_cfg=2)
    page = [0] * 512
    page[0] = model.page_word(100, 10, -5)
    page[1] = model.page_word(200, 7, -5)
    load_words(block, 0x4000, page)
    block.strobe(start=True)
    for _ in range(4):
        block.frame(error_words())
    assert block.feedforward == [(100, 10, -5), (125, 9, -5), (150, 9, -5), (175, 8, -5)]


def test_learning_rounding():
    # gain 0.5: 1.5 rounds to 2 and -1.5 rounds to -1
    assert model.learn(0, 3, 0, 0x0800) == 2
    assert model.learn(0, -3, 0, 0x0800) == -1

    # Bin mean over four frames: 6 / 4 -> 2 and -6 / 4 -> -1
    assert model.learn(0, 6, 2, 0x1000) == 2
    assert model.learn(0, -6, 2, 0x1000) == -1
    assert model.learn(32767, 100, 0, 0x1000) == 32767
    assert model.learn(-32768, -100, 0, 0x1000) == -32768


def test_learning_scan_with_lead():
    block = scanning_block(bin_cfg=0, learn=True, gain=0x1000, lead=2)
    preload_page(block, "page0", lambda e: (1000 + e, -e, 7))
    block.strobe(start=True)
    for bin_number in range(5):
        block.frame(error_words(10 * bin_number))
    block.strobe(end=True)

    # Bins 2, 3, 4 learn entries 0, 1, 2; entries 3 to 511 are copied
    assert block.read(model.ILC_PAGE) == 1
    page1 = [model.page_entry(word) for word in block.memories["page1"]]
    assert page1[0] == (1020, 0, 7)
    assert page1[1] == (1031, -1, 7)
    assert page1[2] == (1042, -2, 7)
    assert page1[3] == (1003, -3, 7)
    assert page1[511] == (1511, -511, 7)
    assert model.page_entry(block.memories["page0"][0]) == (1000, 0, 7)


def test_copy_range_600_bins():
    block = scanning_block(bin_cfg=0, learn=True, gain=0x1000, lead=8)
    preload_page(block, "page0", lambda e: (e, 0, 0))
    block.strobe(start=True)
    for _ in range(600):
        block.frame(error_words(1))
    block.strobe(end=True)

    # Bins 8 to 511 learn entries 0 to 503, and 504 to 511 are copied
    x_values = [model.page_entry(word)[0] for word in block.memories["page1"]]
    assert x_values[:504] == [e + 1 for e in range(504)]
    assert x_values[504:] == list(range(504, 512))
    assert block.read(0x058) == 1
    assert block.read(model.ILC_PAGE) == 1


def test_copy_range_lead_past_scan():
    block = scanning_block(bin_cfg=0, learn=True, gain=0x1000, lead=8)
    preload_page(block, "page0", lambda e: (e, 2 * e, -e))
    block.strobe(start=True)
    for _ in range(3):
        block.frame(error_words(50))
    block.strobe(end=True)

    # Nothing is learned, so all 512 entries are copied
    assert block.memories["page1"] == block.memories["page0"]
    assert block.read(model.ILC_PAGE) == 1
    assert block.read(0x058) == 0


def test_new_scan_during_copy():
    block = scanning_block(bin_cfg=0, learn=True, gain=0x1000, lead=0)
    preload_page(block, "page0", lambda e: (2 * e, 0, 0))
    block.strobe(start=True)
    for _ in range(100):
        block.frame(error_words(5))

    # End and start in one cycle; the new scan plays back the swapped page
    block.write(model.CTRL, 0)
    block.strobe(start=True, end=True)
    block.feedforward.clear()
    for _ in range(102):
        block.frame(error_words(0))
    assert block.read(model.ILC_PAGE) == 1
    assert block.feedforward[0] == (5, 0, 0)
    assert block.feedforward[99] == (203, 0, 0)
    assert block.feedforward[100] == (200, 0, 0)
    assert block.feedforward[101] == (202, 0, 0)


def test_overrun_without_learning():
    block = scanning_block(bin_cfg=1)
    preload_page(block, "page0", lambda e: (e, -e, 3))
    block.strobe(start=True)

    # F = 2: 1024 frames complete bins 0 to 511 and one more starts bin 512
    for _ in range(1025):
        block.frame(error_words(1))
    assert block.read(0x058) == 0

    # The end of bin 512 counts once, and bin 513 does not count again
    for _ in range(3):
        block.frame(error_words(1))
    assert block.read(0x058) == 1

    # Bin 510 frame 1: x 510 + ((1 * 1 + 1) >> 1) = 511, y -510 + ((-1 + 1) >> 1) = -510
    assert block.feedforward[1021] == (511, -510, 3)

    # Frames 0 and 1 of bins 511, 512 and 513 play P[511] without interpolation
    assert block.feedforward[1022:] == [(511, -511, 3)] * 6

    # No learning: no swap and no write to the other page
    block.strobe(end=True)
    assert block.read(model.ILC_PAGE) == 0
    assert block.memories["page1"] == [0] * 512

    # The next scan past bin 511 counts again
    block.strobe(start=True)
    for _ in range(1026):
        block.frame(error_words(1))
    assert block.read(0x058) == 2


def test_scan_without_learning_keeps_pages():
    block = scanning_block(bin_cfg=0)
    preload_page(block, "page0", lambda e: (e, 0, 0))
    block.strobe(start=True)
    for _ in range(10):
        block.frame(error_words(3))
    block.strobe(end=True)
    assert block.read(model.ILC_PAGE) == 0
    assert block.memories["page1"] == [0] * 512


# ---------------------------------------------------------------------------
# Strobes
# ---------------------------------------------------------------------------

def test_end_outside_window_ignored():
    block = scanning_block(bin_cfg=0)
    block.strobe(end=True)
    assert block.read(0x050) == 1
    assert block.read(model.STATUS) & 1 == 0


def test_empty_scan_leaves_no_trace():
    block = scanning_block(bin_cfg=0, learn=True, gain=0x1000)
    block.strobe(start=True)
    block.strobe(end=True)
    block.frame(error_words(9))
    assert not block.metrics.scan_open
    assert block.read(model.ILC_PAGE) == 0
    assert block.feedforward == []


def test_scan_start_then_stepping_frame():
    block = scanning_block(bin_cfg=0)
    block.strobe(start=True)
    block.frame(error_words(4))
    assert block.read(model.STATUS) & 1 == 1
    block.strobe(end=True)
    block.frame(error_words(4))
    assert len(block.feedforward) == 1
    assert len(block.metrics_words) == 4


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_register_reset_values():
    block = BermModel()
    assert block.read(model.ID) == 0xBE5C0104
    assert BermModel(lanes=3).read(model.ID) == 0xBE5C0103
    assert block.read(model.IDLE_HOLDOFF) == 256
    assert block.read(model.GRID_SHIFT) == 16
    assert block.read(model.ILC_PAGE) == 0


def test_register_clamps():
    block = BermModel()
    block.write(model.IDLE_HOLDOFF, 3)
    assert block.read(model.IDLE_HOLDOFF) == 16
    block.write(model.BIN_CFG, 0x0F07)
    assert block.read(model.BIN_CFG) == 0x0904
    block.write(model.GRID_SHIFT, 2)
    assert block.read(model.GRID_SHIFT) == 8
    block.write(model.GRID_SHIFT, 31)
    assert block.read(model.GRID_SHIFT) == 24


def test_bus_errors():
    block = BermModel()
    assert block.read(0x002) is None
    assert block.read(0x02C) is None
    assert block.read(0x1200) is None
    assert block.read(0x6000) is None
    assert not block.write(0x05C, 1)
    assert block.write(model.ID, 1)
    assert block.read(model.ID) == 0xBE5C0104


def test_counters():
    block = BermModel()
    block.counters["drop"] = 0xFFFE
    block.drop_word()
    block.drop_word()
    assert block.read(0x048) == 0xFFFF
    block.write(0x048, 0)
    assert block.read(0x048) == 0
    block.abort_frame()
    assert block.read(0x044) == 1


def test_memory_window_halves():
    block = BermModel()
    block.write(0x2000 + 8 * 5, 0x89ABCDEF)
    assert block.memories["map0"][5] == 0
    block.write(0x2000 + 8 * 5 + 4, 0x01234567)
    assert block.memories["map0"][5] == 0x0123456789ABCDEF
    assert block.read(0x2000 + 8 * 5) == 0x89ABCDEF
    assert block.read(0x2000 + 8 * 5 + 4) == 0x01234567


# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------

def test_burst_latency():
    assert model.burst_latency(4) == 49
    assert model.burst_latency(3) == 64
    with pytest.raises(ValueError):
        model.passes(2)
