# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import pytest                                                   # noqa: E402

from curves import curve_words                                  # noqa: E402
from render_model import (CFG_OBJECT_BASE, OBJECTS, RING_NO_REGISTER,  # noqa
                          RING_NOT_READY, RING_OK, SCALE_MAX, TILE_LATENCY,
                          Renderer, Slot, TileTables, blend, box_coverage,
                          circle_coverage, circle_scale, curve_code,
                          gamut_convert, package_int, segment_of,
                          segment_word, sweep_coverage, sweep_position,
                          tile_pixel)


def word24(value):
    return value & 0xFFFFFF


# ============================================================================
# Package
# ============================================================================

def test_package_constants():
    assert OBJECTS == package_int("OBJECTS")
    assert 2 <= OBJECTS <= 4
    assert TILE_LATENCY == 13 + 2 * OBJECTS


# ============================================================================
# Curve
# ============================================================================

@pytest.mark.parametrize("value, segment, offset", [
    (0, 0, 0), (1, 1, 0), (2, 2, 0), (3, 3, 0), (4, 4, 0), (5, 4, 1),
    (6, 5, 0), (7, 5, 1), (8, 6, 0), (32768, 30, 0), (49151, 30, 16383),
    (49152, 31, 0), (65535, 31, 16383)])
def test_segment_index(value, segment, offset):
    assert segment_of(value) == (segment, offset)


def test_segment_arithmetic():
    curve = [segment_word(100 * j, 0, 0) for j in range(32)]
    assert [curve_code(curve, v) for v in (0, 1, 2, 3)] == [0, 100, 200, 300]

    # (16383 * 3 + 2^14) >> 15 = 65533 >> 15 = 1
    curve[31] = segment_word(3100, 3, 15)
    assert curve_code(curve, 65535) == 3101

    # shift 0 adds no rounding term
    curve[7] = segment_word(10, 7, 0)
    assert curve_code(curve, 15) == 10 + 3 * 7

    # saturation at 4095
    curve[31] = segment_word(4000, 0xFFFF, 0)
    assert curve_code(curve, 65535) == 4095


def test_segment_saturation():
    curve = [segment_word(0, 0, 0)] * 32

    # value 257 is offset 1 of segment 16: a term of 2^14 + 5
    curve[16] = segment_word(100, 16389, 0)
    assert curve_code(curve, 257) == 4095
    curve[16] = segment_word(100, 5, 0)
    assert curve_code(curve, 257) == 105

    # segment 19 starts at 768: 4000 + 94, + 95 and + 96
    curve[19] = segment_word(4000, 1, 0)
    assert [curve_code(curve, v) for v in (862, 863, 864)] == \
        [4094, 4095, 4095]


# Codes of the standard formulas, 4095 * F(v / 65535), rounded
@pytest.mark.parametrize("name, codes", [
    ("pq", [0, 304, 400, 466, 4095]),     # ST 2084, 304.21 399.996 465.70
    ("hlg", [0, 28, 39, 48, 4095]),       # sqrt(3E): 27.71 39.18 47.99
    ("sdr", [0, 40, 54, 64, 4095]),       # E^(1/2.4): 40.31 53.81 63.71
])
def test_standard_curves(name, codes):
    words = curve_words(name)
    assert [curve_code(words, v) for v in (0, 1, 2, 3, 65535)] == codes


def test_curves_are_monotonic():
    for name in ("pq", "hlg", "sdr"):
        words = curve_words(name)
        codes = [curve_code(words, v) for v in range(0, 65536, 7)]
        assert all(a <= b for a, b in zip(codes, codes[1:]))


# ============================================================================
# Coverage
# ============================================================================

def test_box():
    # x0 = -1.5, y0 = 0, x1 = 0.25, y1 = 0.75 pixels: 4/16 by 12/16
    params = [word24(-24), 0, 4, 12]
    assert box_coverage(params, 0, 0) == 48
    assert box_coverage(params, 1, 0) == 0
    assert box_coverage(params, 0, 1) == 0

    # wholly off screen, then covering the far corner
    assert box_coverage([word24(-640), word24(-320), word24(-16),
                         word24(-1)], 0, 0) == 0
    assert box_coverage([7679 * 16 + 8, 4319 * 16, 7700 * 16, 4330 * 16],
                        7679, 4319) == 128

    # bits [23:20] are outside the field
    assert box_coverage([0xF00000 | 16, 16, 32, 32], 1, 1) == 256


def test_circle_radius_255():
    # centre (100.25, 100.25), r = 255: R2 = 4080^2, k = 2056
    radius = 4080
    assert circle_scale(radius) == 2056
    params = [1604, 1604, radius, radius * radius]
    scale = circle_scale(radius)

    # (355, 99): D^2 = 4084^2 + 12^2, e = -32800, c = 67305216 >> 20
    assert circle_coverage(params, scale, 355, 99) == 64

    # (354, 99): e = 97632 is clamped to 65280, c = 256
    assert circle_coverage(params, scale, 354, 99) == 256
    assert circle_coverage(params, scale, 100, 100) == 256
    assert circle_coverage(params, scale, 400, 100) == 0

    # a centre far off screen saturates D and covers nothing
    far = [word24(-(1 << 19)), 1604, radius, radius * radius]
    assert circle_coverage(far, scale, 7679, 99) == 0


def test_circle_scale():
    assert circle_scale(16) == 524288
    assert circle_scale(1) == SCALE_MAX
    assert circle_scale(0) == SCALE_MAX


def test_sweep_far_corner_negative_normal():
    # n = (-0.5, -0.5): s = -0.5 * (7679.5 + 4319.5) = -5999.5 pixels
    params = [word24(-(1 << 21)), word24(-(1 << 21)), 0, 0]
    assert sweep_position(params, 7679, 4319) == -1535872

    # band from -6000 to -5999.75 pixels covers a quarter of the pixel
    params[2] = word24(-1536000)
    params[3] = word24(-1535936)
    assert sweep_coverage(params, 7679, 4319) == 64

    # n = (-2, 0) and the widest band
    params = [word24(-(1 << 23)), 0, word24(-(1 << 23)), (1 << 23) - 1]
    assert sweep_position(params, 7679, 4319) == -3931904
    assert sweep_coverage(params, 7679, 4319) == 256


# ============================================================================
# Compositor and tile
# ============================================================================

def test_blend():
    # 1000 + floor((2000 * 48 + 128) / 256) = 1000 + 375
    assert blend(1000, 3000, 48) == 1375
    # 65535 + floor((-65535 + 128) / 256) = 65535 - 256
    assert blend(65535, 0, 1) == 65279
    assert blend(0, 65535, 256) == 65535
    assert blend(1234, 0, 0) == 1234


def test_tile_pixel():
    tables = TileTables()
    tables.curve = [segment_word(0, 1, 0)] * 32
    tables.palette[3] = (5, 6, 7)
    tables.slots[0] = Slot(1, (9, 10, 11), [0, 0, 16, 16], 0)

    # offset curve: 5 -> 1, 6 -> 0, 7 -> 1 and 9 -> 1, 10 -> 2, 11 -> 3
    assert tile_pixel(tables, 1, 0, 3) == (1, 0, 1)
    assert tile_pixel(tables, 0, 0, 3) == (1, 2, 3)


def test_table_writes():
    tables = TileTables()
    assert tables.write(0x02, 0x11112222)
    assert tables.palette[1] == (0x1111, 0x2222, 0)
    assert not tables.write(CFG_OBJECT_BASE + 8 * OBJECTS, 0xFFFFFFFF)
    assert tables.words() == TileTables.from_words(tables.words()).words()


def test_table_write_order():
    words = [(0x40 + 8 * (OBJECTS - 1) + word, 0x1234567 * (word + 1))
             for word in range(8)]
    forward = TileTables.from_words(words)
    backward = TileTables.from_words(words[::-1])
    assert forward.words() == backward.words()
    assert forward.slots[OBJECTS - 1].scale == (0x1234567 * 8) & SCALE_MAX


# ============================================================================
# Top
# ============================================================================

def test_registers():
    top = Renderer()
    assert top.read(0x000) == (0, RING_OK)
    assert top.write(0x100, 1) == RING_OK
    assert top.read(0x100) == (1, RING_OK)
    assert top.write(0x100, 0) == RING_OK
    assert top.read(0x100) == (1, RING_OK)

    assert top.write(0x202, 0xFFFFFFFF) == RING_OK
    assert top.read(0x202) == (0x7FF, RING_OK)

    top.status_event(3, 0x3)
    top.write(0x301, 0x1)
    assert top.read(0x301) == (0x2, RING_OK)
    top.write(0x301, 0x2, status_set=0x2)
    assert top.read(0x301) == (0x2, RING_OK)

    for addr in (0x006, 0x048, 0x040 + 0x10 * OBJECTS, 0x400, 0xFFFF):
        assert top.write(addr, 1) == RING_NO_REGISTER
        assert top.read(addr) == (0, RING_NO_REGISTER)

    top.enter_pixel_reset()
    assert top.read(0x002) == (0, RING_NOT_READY)
    assert top.write(0x002, 5) == RING_NOT_READY
    top.leave_pixel_reset()
    assert top.read(0x100) == (0, RING_OK)


def test_stream():
    top = Renderer()
    top.stream_packet(0x4, [0x1111])
    assert top.curve_store[0][0] is None

    top.stream_packet(0x5, [0xAAAAAAAA00000001, 0xBBBBBBBB00000002])
    assert top.curve_store[1][0:4] == [1, 0xAAAAAAAA, 2, 0xBBBBBBBB]

    top.stream_packet(0x2, list(range(300)))
    assert top.pattern[2][255] == 255

    # (x, y) = (17, 65): word 1 * 4 + 1, nibble 1
    top.stream_packet(0x0, [0] * 5 + [0x00000000000000A0])
    assert top.pattern_index(0, 17, 65) == 0xA


def test_frame_loads():
    top = Renderer()
    top.stream_packet(0x4, [0])
    top.stream_packet(0x4, [(j + 1) << 32 | j for j in range(128)])
    top.write(0x005, 1)
    top.write(0x004, 0)
    top.write(0x010, (32768 << 16) | 32768)
    top.write(0x011, 32768)

    # object 0: circle of r = 255 at priority 5; object 1: box at priority 1
    top.write(0x040, (5 << 8) | 2)
    top.write(0x043, 1604)
    top.write(0x044, 1604)
    top.write(0x045, 4080)
    top.write(0x047, (2 << 16) | 0xFFFF)
    top.write(0x050, (1 << 8) | 1)
    top.write(0x053, word24(-16))
    top.write(0x055, (1 << 19) - 8)
    top.write(0x057, 3)
    top.write(0x000, 1)

    tables, words = top.frame_load(0)
    assert top.read(0x000) == (0, RING_OK)
    assert len(words) == 64 + 8 * OBJECTS
    assert words == sorted(words)
    assert tables.palette[0] == (32766, 32766, 32768)
    assert tables.curve[0] == 16 and tables.curve[31] == 32
    # objects never written have priority 0 and come first
    box, circle = tables.slots[OBJECTS - 2], tables.slots[OBJECTS - 1]
    assert box.kind == 1 and circle.kind == 2
    assert circle.params[3] == 4080 * 4080
    assert circle.scale == 2056

    # motion: the box saturates at the top of S15.4, the circle moves
    tables, words = top.frame_load(0)
    box, circle = tables.slots[OBJECTS - 2], tables.slots[OBJECTS - 1]
    assert len(words) == 4 * OBJECTS
    assert box.params[0] == word24(-13)
    assert box.params[2] == (1 << 19) - 5
    for _ in range(2):
        tables, words = top.frame_load(0)
    box, circle = tables.slots[OBJECTS - 2], tables.slots[OBJECTS - 1]
    assert box.params[2] == (1 << 19) - 1
    assert circle.params[0] == 1604 - 3
    assert circle.params[1] == 1604 + 6
    assert top.read(0x043) == (1604, RING_OK)


def test_gamut():
    grey = (32768, 32768, 32768)
    assert gamut_convert(grey, 0) == (32766, 32766, 32768)
    assert gamut_convert(grey, 3) == grey
    assert gamut_convert((65535, 0, 0), 0) == (65535, 0, 0)


# ============================================================================
# CONTROL[1] HOLD
# ============================================================================

def moving_port(top, port):
    """Box, circle and sweep on PORT with velocities, committed."""
    base = port << 8
    top.stream_packet(0x4 | port, [0])
    top.stream_packet(0x4 | port, [(j + 1) << 32 | j for j in range(16)])
    top.write(base + 0x040, (2 << 8) | 1)
    top.write(base + 0x043, 0xF00000 | 100)
    top.write(base + 0x044, 50)
    top.write(base + 0x045, 300)
    top.write(base + 0x046, 90)
    top.write(base + 0x047, (word24(-3) & 0xFFFF) << 16 | 7)
    top.write(base + 0x050, (3 << 8) | 2)
    top.write(base + 0x053, 400)
    top.write(base + 0x054, 60)
    top.write(base + 0x055, 40)
    top.write(base + 0x057, 5 << 16 | (word24(-9) & 0xFFFF))
    top.write(base + 0x060, 3)
    top.write(base + 0x061, 0x10001000)
    top.write(base + 0x063, 1 << 21)
    top.write(base + 0x064, 1 << 20)
    top.write(base + 0x065, 256 * 10)
    top.write(base + 0x066, 256 * 14)
    top.write(base + 0x067, 11)
    top.write(base + 0x000, 1)


def slot_params(tables):
    return [list(slot.params) for slot in tables.slots]


def test_hold_register():
    top = Renderer()
    assert top.read(0x000) == (0, RING_OK)
    steps = [(0x2, 0x2), (0x3, 0x3), (0x2, 0x3), (0x0, 0x1), (0x2, 0x3),
             (0x1, 0x1), (0xFFFFFFFC, 0x1), (0xFFFFFFFE, 0x3)]
    for data, value in steps:
        assert top.write(0x000, data) == RING_OK
        assert top.read(0x000) == (value, RING_OK)

    # a write of 0x2 with no load pending sets HOLD alone
    top.write(0x100, 0x2)
    assert top.read(0x100) == (0x2, RING_OK)
    assert top.read(0x200) == (0x0, RING_OK)


def test_hold_motion():
    top = Renderer()
    moving_port(top, 0)
    full, _ = top.frame_load(0)

    # slots by priority: sweep, box, circle
    assert [slot.kind for slot in full.slots[-3:]] == [3, 1, 2]
    moved, words = top.frame_load(0)
    box = slot_params(moved)[-2]
    assert box == [107, word24(47), 307, 87]

    # held loads write the same words as loads with every velocity 0
    top.write(0x000, 0x2)
    for _ in range(3):
        held, held_words = top.frame_load(0)
        assert slot_params(held) == slot_params(moved)
        assert [addr for addr, _ in held_words] == [addr for addr, _ in words]
    top.write(0x000, 0x0)
    for offset in (0x047, 0x057, 0x067):
        top.write(offset, 0)
    assert top.frame_load(0)[1] == held_words

    # released, motion resumes from the held positions with new velocities
    top.write(0x047, 1 << 16 | 2)
    top.write(0x057, 5 << 16 | (word24(-9) & 0xFFFF))
    resumed, _ = top.frame_load(0)
    box, circle = slot_params(resumed)[-2:]
    assert box == [109, word24(48), 309, 88]
    assert circle[:2] == [400 - 18, 60 + 10]


def test_hold_sign_bits():
    # a held box position is written with bits [23:20] as the sign of [19:0]
    top = Renderer()
    moving_port(top, 0)
    full, _ = top.frame_load(0)
    assert slot_params(full)[-2][0] == 0xF00000 | 100
    top.write(0x000, 0x2)
    held, _ = top.frame_load(0)
    assert slot_params(held)[-2][0] == 100
    top.write(0x043, word24(-20))
    top.write(0x000, 0x3)
    top.frame_load(0)
    held, _ = top.frame_load(0)
    assert slot_params(held)[-2][0] == word24(-20)


def test_hold_full_load():
    top = Renderer()
    moving_port(top, 0)
    top.frame_load(0)
    top.frame_load(0)

    # COMMIT and HOLD in one write: the load takes OBJ_P0 to OBJ_P3 and
    # clears COMMIT alone, and the motion loads after it hold
    top.write(0x043, 200)
    top.write(0x000, 0x3)
    full, words = top.frame_load(0)
    assert len(words) == 64 + 8 * OBJECTS
    assert top.read(0x000) == (0x2, RING_OK)
    assert slot_params(full)[-2] == [200, 50, 300, 90]
    for _ in range(2):
        held, _ = top.frame_load(0)
        assert slot_params(held)[-2] == [200, 50, 300, 90]

    # COMMIT alone clears HOLD
    top.write(0x000, 0x1)
    top.frame_load(0)
    assert top.read(0x000) == (0x0, RING_OK)
    moved, _ = top.frame_load(0)
    assert slot_params(moved)[-2] == [207, word24(47), 307, 87]

    # HOLD and then COMMIT in separate writes: COMMIT stays, HOLD is cleared
    top.write(0x000, 0x2)
    top.write(0x000, 0x1)
    top.frame_load(0)
    moved, _ = top.frame_load(0)
    assert slot_params(moved)[-2] == [207, word24(47), 307, 87]

    # COMMIT and then HOLD: a write of 0x2 leaves COMMIT set
    top.write(0x000, 0x1)
    top.write(0x000, 0x2)
    assert top.read(0x000) == (0x3, RING_OK)
    top.frame_load(0)
    held, _ = top.frame_load(0)
    assert slot_params(held)[-2] == [200, 50, 300, 90]


def test_hold_sampled_at_strobe():
    top = Renderer()
    moving_port(top, 0)
    top.frame_load(0)
    before, _ = top.frame_load(0)

    # the value at the frame strobe counts; a later write counts from the
    # next strobe
    moved, _ = top.frame_load(0)
    top.write(0x000, 0x2)
    assert slot_params(moved) != slot_params(before)
    held, _ = top.frame_load(0)
    assert slot_params(held) == slot_params(moved)
    top.write(0x000, 0x0)
    assert slot_params(top.tables[0]) == slot_params(held)


def test_hold_ports():
    top = Renderer()
    for port in range(2):
        moving_port(top, port)
        top.frame_load(port)
    top.write(0x000, 0x2)
    for port in range(2):
        top.frame_load(port)
    start = [slot_params(top.tables[port]) for port in range(2)]
    for _ in range(2):
        top.frame_load(0)
        top.frame_load(1)
    assert slot_params(top.tables[0]) == start[0]
    assert slot_params(top.tables[1]) != start[1]
    assert top.read(0x100) == (0x0, RING_OK)


def test_hold_resets():
    top = Renderer()
    moving_port(top, 0)
    top.frame_load(0)
    top.write(0x000, 0x2)
    held, _ = top.frame_load(0)

    # a ring reset keeps HOLD and the positions
    top.ring_reset()
    assert top.read(0x000) == (0x2, RING_OK)
    assert slot_params(top.frame_load(0)[0]) == slot_params(held)

    # a pixel reset clears HOLD with every other register
    top.enter_pixel_reset()
    assert top.write(0x000, 0x2) == RING_NOT_READY
    top.leave_pixel_reset()
    assert top.read(0x000) == (0x0, RING_OK)
    moving_port(top, 0)
    assert top.read(0x000) == (0x1, RING_OK)
    full, _ = top.frame_load(0)
    moved, _ = top.frame_load(0)
    assert slot_params(moved) != slot_params(full)
