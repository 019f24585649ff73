# Depth model unit tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import depth_model as dm


def test_d24_conversion():
    assert dm.to_d24(0x0080000000) == 0x800000
    assert dm.to_d24(0x0012345678) == 0x123456
    assert dm.to_d24(0x00000000FF) == 0
    assert dm.to_d24(-1) == 0
    assert dm.to_d24(1 << 32) == 0xFFFFFF
    assert dm.to_d24((1 << 32) - 1) == 0xFFFFFF


def test_d32f_conversion():
    # 0.5 is 2^-1: exponent 126, mantissa 0
    assert dm.to_d32f(1 << 31) == 0x3F000000
    # 0x12345678 has its leading one at bit 28: exponent 123, mantissa z[27:5]
    assert dm.to_d32f(0x12345678) == 0x3D91A2B3
    # 2^-32 has its leading one at bit 0: exponent 95, zero-filled mantissa
    assert dm.to_d32f(1) == 0x2F800000
    # 7 * 2^-32: leading one at bit 1, mantissa 0b1 followed by zeros
    assert dm.to_d32f(3) == (96 << 23) | (1 << 22)
    assert dm.to_d32f(0) == 0
    assert dm.to_d32f(-5) == 0
    assert dm.to_d32f(1 << 32) == 0x3F800000


def test_plane_evaluation():
    plane = dm.plane_word(0x40000000, 0x00100000, -0x00080000)
    offsets = [dm.offset_word([(4, -8), (-3, 0), (0, 0), (7, 7)])] * 4
    depths = dm.evaluate_quad(plane, 3, 5, offsets)

    # Pixel 3 is at (7, 11); sample 0 adds (0x100000 * 4 + 0x80000 * 8) / 16
    assert depths[12] == 0x40000000 + 7 * 0x100000 - 11 * 0x80000 + 0x80000
    assert depths[12] == 0x40200000

    # Pixel 0 is at (6, 10); sample 1 adds floor(-3 * 0x100000 / 16)
    assert depths[1] == 0x40000000 + 6 * 0x100000 - 10 * 0x80000 - 0x30000


def test_offset_floor_rounds_down():
    plane = dm.plane_word(1000, 5, 0)
    offsets = [dm.offset_word([(-3, 0), (3, 0), (0, 0), (0, 0)])] * 4
    depths = dm.evaluate_quad(plane, 0, 0, offsets)
    # floor(-15 / 16) is -1, floor(15 / 16) is 0
    assert depths[0] == 1000 - 1
    assert depths[1] == 1000


def test_sum_wraps_at_40_bits():
    plane = dm.plane_word((1 << 39) - 1, 1, 0)
    depths = dm.evaluate_quad(plane, 0, 0, [0] * 4)
    assert depths[4] == -(1 << 39)
    assert dm.to_d24(depths[4]) == 0


def test_depth_functions():
    results = [dm.depth_test(func, 5, 7) for func in range(8)]
    assert results == [False, True, False, True, False, True, False, True]
    results = [dm.depth_test(func, 7, 7) for func in range(8)]
    assert results == [False, False, True, True, False, False, True, True]


def tile_samples(first, step):
    return [[(first + step * (16 * w + k)) & dm.MASK32 for k in range(16)] for w in range(16)]


def test_raw_round_trip():
    samples = tile_samples(0x00100000, 0x1234)
    beats = dm.encode_tile(samples, None, 0)
    assert dm.encoding_of(beats[0]) == dm.ENCODING_RAW
    assert len(beats) == 33
    # Quad 1, sample 9 sits in beat 1 + 2 + 1, bits [63:32]
    assert dm.field(beats[4], 32, 32) == samples[1][9]
    assert dm.decode_tile(beats, 0x0102, dm.FORMAT_D24) == samples


def test_encoding_three_reads_as_raw():
    samples = tile_samples(0x00200000, 0x777)
    beats = dm.encode_tile(samples, None, 0)
    beats[0] |= 3
    assert dm.decode_tile(beats, 0, dm.FORMAT_D24) == samples


def test_base_delta_round_trip():
    samples = tile_samples(0x00400000, 100)
    samples[5][3] = 0x00400000 - 32768
    samples[9][14] = 0x00400000 + 32767
    beats = dm.encode_tile(samples, None, 0)
    assert dm.encoding_of(beats[0]) == dm.ENCODING_BASE_DELTA
    assert len(beats) == 17
    assert dm.field(beats[0], 32, 32) == 0x00400000
    # Quad 5, sample 3 is the delta -32768 at bits [63:48] of beat 6
    assert dm.field(beats[6], 48, 16) == 0x8000
    assert dm.decode_tile(beats, 0, dm.FORMAT_D24) == samples


def test_base_delta_limit_falls_back_to_raw():
    samples = tile_samples(0x00400000, 100)
    samples[9][14] = 0x00400000 + 32768
    beats = dm.encode_tile(samples, None, 0)
    assert dm.encoding_of(beats[0]) == dm.ENCODING_RAW


def test_plane_round_trip():
    plane = dm.plane_word(0x30000000, 0x00012345, -0x00003456)
    offsets = dm.offset_word([(-2, -6), (6, -2), (-6, 2), (2, 6)])
    tile = (7 << 8) | 9
    for depth_format in (dm.FORMAT_D24, dm.FORMAT_D32F):
        samples = []
        for w in range(16):
            qx = 4 * 9 + (w & 3)
            qy = 4 * 7 + (w >> 2)
            depths = dm.evaluate_quad(plane, qx, qy, [offsets] * 4)
            samples.append([dm.convert(z, depth_format) for z in depths])
        beats = dm.encode_tile(samples, plane, offsets)
        assert len(beats) == 1
        assert dm.encoding_of(beats[0]) == dm.ENCODING_PLANE
        assert dm.field(beats[0], 40, 40) == 0x30000000
        assert dm.field(beats[0], 144, 32) == offsets
        assert dm.decode_tile(beats, tile, depth_format) == samples


def test_plane_fit_chooses_plane_encoding():
    unit = dm.DepthUnit()
    unit.write(dm.DEPTH_CTRL, dm.ctrl_word(dm.FUNC_ALWAYS, 1, dm.FORMAT_D24, 0))
    plane = dm.plane_word(0x20000000, 0x1000, 0x2000)
    unit.plane_write(1, plane)
    for w in range(16):
        unit.quad(0, dm.quad_word(8 + (w & 3), 4 + (w >> 2), 0xFFFF, 1))
    unit.write(dm.COMMAND, 1)
    header = unit.l2.read(dm.slot_address(0, (1 << 8) | 2))
    assert dm.encoding_of(header) == dm.ENCODING_PLANE
    assert unit.read(dm.STATUS) == (dm.STATUS_OK, 0b010)


def test_pattern_change_clears_plane_fit():
    unit = dm.DepthUnit()
    unit.write(dm.DEPTH_CTRL, dm.ctrl_word(dm.FUNC_ALWAYS, 1, dm.FORMAT_D24, 0))
    plane = dm.plane_word(0x20000000, 0x1000, 0x2000)
    unit.plane_write(0, plane)
    for w in range(16):
        unit.quad(0, dm.quad_word(w & 3, w >> 2, 0xFFFF, 0))
    unit.write(dm.DEPTH_CTRL, dm.ctrl_word(dm.FUNC_ALWAYS, 1, dm.FORMAT_D24, 1))
    unit.write(dm.COMMAND, 1)
    assert dm.encoding_of(unit.l2.read(0)) != dm.ENCODING_PLANE


def test_sequence_numbers_and_reset():
    unit = dm.DepthUnit()
    unit.write(dm.DEPTH_CTRL, dm.ctrl_word(dm.FUNC_ALWAYS, 0, dm.FORMAT_D24, 0))
    words = [unit.quad(2, dm.quad_word(0, 0, 0x0001, 0)) for _ in range(66)]
    assert [word >> 16 for word in words[:3]] == [0, 1, 2]
    assert words[64] >> 16 == 0
    unit.reset()
    assert unit.read(dm.DEPTH_CTRL) == (dm.STATUS_OK, 0)
    assert unit.quad(2, dm.quad_word(0, 0, 0xFFFF, 0)) == 0


def test_lru_victim():
    unit = dm.DepthUnit()
    unit.write(dm.DEPTH_CTRL, dm.ctrl_word(dm.FUNC_ALWAYS, 1, dm.FORMAT_D24, 0))
    for tile in range(9):
        unit.quad(0, dm.quad_word(4 * tile, 0, 0xFFFF, 0))
    # The ninth tile replaces the least recently used, tile 0, which was dirty
    assert unit.slices[0].evictions == [(0, 0, dm.ENCODING_BASE_DELTA)]
    assert unit.slices[0].find(0) is None
