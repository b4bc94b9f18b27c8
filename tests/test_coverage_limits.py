# ============================================================================
# test_coverage_limits.py : geometric limits of coverage as loaded
# ============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import pytest                                                   # noqa: E402

from render_model import (CFG_OBJECT_BASE, KIND_BOX, KIND_CIRCLE,  # noqa
                          KIND_NONE, KIND_SWEEP, SLOT_KIND, SLOT_P0, SLOT_P1,
                          Renderer, Slot, TileTables, circle_coverage,
                          circle_radius_sq, circle_scale, circle_words,
                          composite, coverage, object_register)

# Pixel positions are 13 bits, object positions S15.4 in bits [19:0] (1/16
# pixel) and sweep edges S15.8 (1/256 pixel).
RASTER_END = 8191
POSITION_MIN = -(1 << 19)
POSITION_MAX = (1 << 19) - 1
EDGE_MIN = -(1 << 23)
EDGE_MAX = (1 << 23) - 1
RADIUS_MAX = 4095
CORNERS = [(0, 0), (RASTER_END, 0), (0, RASTER_END), (RASTER_END, RASTER_END)]


def word24(value):
    return value & 0xFFFFFF


def in_raster(x, y):
    return 0 <= x <= RASTER_END and 0 <= y <= RASTER_END


# ============================================================================
# Circles
# ============================================================================

def loaded_circle(centre_x, centre_y, radius_word, stale=0):
    """The slot that a full load leaves for a circle.

    STALE is the P3 that the slot held before the load, which a radius of 0
    does not overwrite.
    """
    tables = TileTables()
    tables.slots[0].params[3] = stale
    tables.write(CFG_OBJECT_BASE + SLOT_KIND, KIND_CIRCLE)
    tables.write(CFG_OBJECT_BASE + SLOT_P0, word24(centre_x))
    tables.write(CFG_OBJECT_BASE + SLOT_P1, word24(centre_y))
    for word, data in circle_words(radius_word):
        tables.write(CFG_OBJECT_BASE + word, data)
    return tables.slots[0]


def centre_distance_sq(centre_x, centre_y, x, y):
    """Squared distance from the circle's centre to the pixel's, 1/256 pixel^2."""
    return (16 * x + 8 - centre_x) ** 2 + (16 * y + 8 - centre_y) ** 2


def outside_far(radius, distance_sq):
    """True where the pixel's centre lies more than one pixel outside the edge."""
    return distance_sq > (radius + 16) ** 2


def check_monotonic(samples, what):
    """SAMPLES of (distance^2, coverage) must never rise with distance."""
    ceiling = None
    position = 0
    ordered = sorted(samples)
    while position < len(ordered):
        distance_sq = ordered[position][0]
        group = []
        while position < len(ordered) and ordered[position][0] == distance_sq:
            group.append(ordered[position][1])
            position += 1
        if ceiling is not None:
            assert max(group) <= ceiling, \
                "%s: coverage %d at distance^2 %d is above %d nearer the centre" \
                % (what, max(group), distance_sq, ceiling)
        ceiling = min(group) if ceiling is None else min(ceiling, min(group))


# Centres well inside the raster, so that rays of 1000 pixels stay on it
RAY_CENTRES = [(16 * 2000 + 8, 16 * 1000 + 8), (16 * 3000 + 3, 16 * 4000 + 13)]
RAY_DIRECTIONS = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1), (2, -1),
                  (-1, -3), (3, 2), (-5, 1)]
FAR_PIXELS = [1, 3, 10, 50, 200, 900]


def ray_steps(radius, length):
    """Steps along a ray of LENGTH (pixels) a step: all of them near the edge."""
    edge = radius / 16 / length
    margin = 3 / length + 1
    steps = set(range(0, 4))
    steps.update(int(edge * part / 8) for part in range(8))
    steps.update(range(max(0, int(edge - margin)), int(edge + margin) + 2))
    steps.update(int(edge + far / length) + 1 for far in FAR_PIXELS)
    return sorted(steps)


def ray_samples(radius):
    """(distance^2, coverage, x, y) of every ray pixel and the raster corners."""
    samples = []
    for centre_x, centre_y in RAY_CENTRES:
        slot = loaded_circle(centre_x, centre_y, radius)
        start_x, start_y = centre_x >> 4, centre_y >> 4
        rays = []
        for step_x, step_y in RAY_DIRECTIONS:
            ray = []
            for step in ray_steps(radius, math.hypot(step_x, step_y)):
                x, y = start_x + step * step_x, start_y + step * step_y
                distance_sq = centre_distance_sq(centre_x, centre_y, x, y)
                ray.append((distance_sq, coverage(slot, x, y), x, y))
            rays.append(ray)
        for x, y in CORNERS:
            distance_sq = centre_distance_sq(centre_x, centre_y, x, y)
            rays.append([(distance_sq, coverage(slot, x, y), x, y)])
        samples.append(rays)
    return samples


RADIUS_BLOCK = 256


@pytest.mark.parametrize("first", range(0, RADIUS_MAX + 1, RADIUS_BLOCK))
def test_circle_rays(first):
    for radius in range(first, first + RADIUS_BLOCK):
        pooled = []
        for rays in ray_samples(radius):
            for ray in rays:
                for distance_sq, amount, x, y in ray:
                    if outside_far(radius, distance_sq):
                        assert amount == 0, \
                            "r = %d: pixel (%d, %d), %.2f pixel from the centre, has" \
                            " coverage %d" % (radius, x, y, math.sqrt(distance_sq) / 16,
                                              amount)
                for near, far in zip(ray, ray[1:]):
                    assert far[0] >= near[0]
                    assert far[1] <= near[1], \
                        "r = %d: coverage rises from %d at (%d, %d) to %d at (%d, %d)" \
                        % (radius, near[1], near[2], near[3], far[1], far[2], far[3])
                pooled += [(sample[0], sample[1]) for sample in ray]
        check_monotonic(pooled, "r = %d" % radius)


# Sub-pixel centres: every sixteenth in one axis, a spread in the other
OFFSETS = sorted({(fx, 8) for fx in range(16)}
                 | {(fx, fy) for fx in (0, 1, 5, 8, 11, 15) for fy in (0, 3, 8, 13, 15)})
GRID_RADII = list(range(0, 41)) + [47, 48, 63, 64, 100, 255, 256, 257]


@pytest.mark.parametrize("radius", GRID_RADII)
def test_circle_subpixel_grid(radius):
    base_x, base_y = 16 * 300, 16 * 300
    reach = radius // 16 + 3
    pooled = []
    for offset_x, offset_y in OFFSETS:
        centre_x, centre_y = base_x + offset_x, base_y + offset_y
        slot = loaded_circle(centre_x, centre_y, radius)
        for y in range(300 - reach, 301 + reach):
            for x in range(300 - reach, 301 + reach):
                distance_sq = centre_distance_sq(centre_x, centre_y, x, y)
                if radius > 64 and distance_sq < (radius - 48) ** 2:
                    continue
                amount = coverage(slot, x, y)
                if outside_far(radius, distance_sq):
                    assert amount == 0, \
                        "r = %d, centre (%d, %d)/16: pixel (%d, %d) has coverage %d" \
                        % (radius, centre_x, centre_y, x, y, amount)
                pooled.append((distance_sq, amount))
    check_monotonic(pooled, "r = %d" % radius)
    if radius > 0:
        assert max(amount for _, amount in pooled) > 0, "r = %d covers nothing" % radius


@pytest.mark.parametrize("radius_word", [0x000000, 0x001000, 0x0FF000, 0xFFF000])
@pytest.mark.parametrize("stale", [0, 1, 64, 4095 * 4095, 0xFFFFFF])
def test_circle_radius_zero(radius_word, stale):
    for centre_x, centre_y in [(0, 0), (8, 8), (16 * 100 + 5, 16 * 7 + 11),
                               (16 * RASTER_END + 15, 16 * RASTER_END),
                               (POSITION_MIN, POSITION_MAX)]:
        slot = loaded_circle(centre_x, centre_y, radius_word, stale)
        assert slot.kind == KIND_NONE
        assert slot.params[2:] == [radius_word | 8, stale]
        near_x = min(max(centre_x >> 4, 0), RASTER_END)
        near_y = min(max(centre_y >> 4, 0), RASTER_END)
        pixels = [(near_x + i, near_y + j) for i in range(-3, 4) for j in range(-3, 4)]
        for x, y in pixels + CORNERS:
            if in_raster(x, y):
                assert coverage(slot, x, y) == 0, \
                    "r = 0 (P2 %06x, P3 before %06x) covers (%d, %d)" \
                    % (radius_word, stale, x, y)


EDGE_DIRECTIONS = [(1, 0), (0, -1), (1, 1), (-2, 1)]


def edge_pixels(radius):
    """Pixels near (300, 300) from 3 pixels inside a circle's edge to 3 outside.

    The circle has radius RADIUS (1/16 pixel) and its centre in pixel
    (300, 300). The centre's own pixel is included.
    """
    pixels = [(300, 300)]
    for step_x, step_y in EDGE_DIRECTIONS:
        edge = radius / 16 / math.hypot(step_x, step_y)
        for step in range(max(1, int(edge) - 3), int(edge) + 5):
            pixels.append((300 + step * step_x, 300 + step * step_y))
    return pixels


def test_circle_wider_clamp_from_nine():
    """From r = 9 the scale no longer saturates, so P2 = r | 8 covers as P2 = r."""
    for radius in range(9, 4096):
        scale = circle_scale(radius)
        radius_sq = circle_radius_sq(radius)
        sent = [0, 0, radius | 8, radius_sq]
        plain = [0, 0, radius, radius_sq]
        for offset_x, offset_y in [(8, 8), (0, 3), (13, 15)]:
            sent[0] = plain[0] = 16 * 300 + offset_x
            sent[1] = plain[1] = 16 * 300 + offset_y
            for x, y in edge_pixels(radius):
                assert circle_coverage(sent, scale, x, y) == circle_coverage(plain, scale, x, y), \
                    "r = %d, centre offset (%d, %d)/16: pixel (%d, %d)" \
                    % (radius, offset_x, offset_y, x, y)


def committed_circle(top, number, centre, radius, velocity=0):
    top.write(object_register(number, 0), KIND_CIRCLE)
    top.write(object_register(number, 1), 0xFFFFFFFF)
    top.write(object_register(number, 2), 0xFFFF)
    top.write(object_register(number, 3), centre[0])
    top.write(object_register(number, 4), centre[1])
    top.write(object_register(number, 5), radius)
    top.write(object_register(number, 7), velocity)
    top.write(0x000, 1)


def test_circle_radius_zero_through_loads():
    """The reported frame, then r = 0 after a large circle and motion."""
    top = Renderer()
    top.stream_packet(0x4, [0])
    top.stream_packet(0x4, [0] * 128)
    top.stream_packet(0x0, [0])
    top.stream_packet(0x0, [0] * 256)
    top.write(0x004, 2)
    committed_circle(top, 0, (1600, 1600), 0)
    tables, _ = top.frame_load(0)
    assert tables.palette[0] == (0, 0, 0)
    for x, y in [(500, 500), (100, 100), (99, 99)]:
        assert composite(tables.palette[0], tables.slots, x, y) == (0, 0, 0)

    committed_circle(top, 0, (1600, 1600), 40 * 16)
    top.frame_load(0)
    committed_circle(top, 0, (1600, 1600), 0, velocity=(3 << 16) | 5)
    for _ in range(4):
        tables, _ = top.frame_load(0)
        for slot in tables.slots:
            for x, y in [(100, 100), (101, 99), (130, 100), (500, 500)]:
                assert coverage(slot, x, y) == 0


def test_circle_dot_figures():
    """Radii 1 to 8: c = max(128 + r^2 - d^2, 0), the dot of the specification."""
    for radius in range(1, 9):
        for offset_x in range(16):
            for offset_y in range(0, 16, 3):
                centre_x, centre_y = 16 * 300 + offset_x, 16 * 300 + offset_y
                slot = loaded_circle(centre_x, centre_y, radius)
                for x in range(298, 303):
                    for y in range(298, 303):
                        distance_sq = centre_distance_sq(centre_x, centre_y, x, y)
                        assert coverage(slot, x, y) == max(128 + radius ** 2 - distance_sq, 0)


MOVED_RADII = [0, 1, 5, 7, 8, 9, 15, 16, 23, 24, 40, 255, 256, 4087, 4095]


@pytest.mark.parametrize("radius", MOVED_RADII)
def test_circle_moves(radius):
    """Motion resends the radius word of the full load, P2 = r | 8.

    A circle of radius 40 goes first, so that the slot holds a P3 that a
    radius of 0 leaves in place.
    """
    top = Renderer()
    top.stream_packet(0x4, [0])
    top.stream_packet(0x4, [0] * 128)
    top.write(0x004, 2)
    committed_circle(top, 0, (1600 + 5, 1600 + 9), 40)
    top.frame_load(0)
    committed_circle(top, 0, (1600 + 5, 1600 + 9), 0xABC000 | radius,
                     velocity=(word24(-3) & 0xFFFF) << 16 | 7)
    loaded, _ = top.frame_load(0)
    stale = 40 * 40 if radius == 0 else radius * radius
    assert loaded.slots[0].params[2:] == [0xABC008 | radius, stale]
    for frame in range(1, 4):
        tables, words = top.frame_load(0)
        slot = tables.slots[0]
        assert words[2] == (CFG_OBJECT_BASE + 5, 0xABC008 | radius)
        assert slot.params[2] == 0xABC008 | radius
        if radius == 0:
            # kind 0 keeps the position, and P3 takes the working r * r
            assert slot.kind == KIND_NONE
            assert slot.params == [1605, 1609, 0xABC008, 0]
            continue
        assert slot.kind == KIND_CIRCLE
        assert slot.params[:2] == [1605 + 7 * frame, 1609 - 3 * frame]
        assert slot.params[3] == radius * radius
        reference = loaded_circle(1605 + 7 * frame, 1609 - 3 * frame, radius)
        for x in range(98, 104):
            for y in range(98, 104):
                assert coverage(slot, x, y) == coverage(reference, x, y)


# ============================================================================
# Boxes
# ============================================================================

def box_slot(x0, y0, x1, y1):
    return Slot(KIND_BOX, (0, 0, 0), [word24(x0), word24(y0), word24(x1), word24(y1)], 0)


# Edge positions in 1/16 pixel: the raster's ends, sub-pixel steps and the
# limits of S15.4
BOX_EDGES = [POSITION_MIN, -16 * 3 - 5, -1, 0, 1, 8, 15, 16, 16 * 7 + 3, 16 * 40 + 11,
             16 * RASTER_END, 16 * RASTER_END + 9, 16 * (RASTER_END + 1), POSITION_MAX]


def near_columns(edge):
    column = edge >> 4
    return [c for c in range(column - 3, column + 4) if 0 <= c <= RASTER_END] + [0, RASTER_END]


def test_box_zero_size():
    wide = (POSITION_MIN, POSITION_MAX)
    for edge in BOX_EDGES:
        for x in near_columns(edge):
            for y in (0, 1, 57, RASTER_END):
                assert coverage(box_slot(edge, wide[0], edge, wide[1]), x, y) == 0
                assert coverage(box_slot(wide[0], edge, wide[1], edge), y, x) == 0
                assert coverage(box_slot(edge, edge, edge, edge), x, x) == 0
    for low in BOX_EDGES:
        for high in BOX_EDGES:
            if high < low:
                for x in near_columns(low) + near_columns(high):
                    assert coverage(box_slot(low, 0, high, 16 * 8), x, 3) == 0
                    assert coverage(box_slot(0, low, 16 * 8, high), 3, x) == 0


def test_box_far_field():
    for low in BOX_EDGES:
        for high in BOX_EDGES:
            if high <= low:
                continue
            columns = sorted(set(near_columns(low) + near_columns(high)))
            across = (16 * 20 + 4, 16 * 30 + 12)
            for transpose in (False, True):
                x0, x1, y0, y1 = across + (low, high) if transpose else (low, high) + across
                slot = box_slot(x0, y0, x1, y1)
                for column in columns:
                    for row in (17, 18, 19, 20, 25, 30, 31, 32):
                        x, y = (row, column) if transpose else (column, row)
                        centre_x, centre_y = 16 * x + 8, 16 * y + 8
                        far = (centre_x < x0 - 16 or centre_x > x1 + 16
                               or centre_y < y0 - 16 or centre_y > y1 + 16)
                        if far:
                            assert coverage(slot, x, y) == 0, \
                                "box (%d, %d) to (%d, %d): pixel (%d, %d) is covered" \
                                % (x0, y0, x1, y1, x, y)


def test_box_raster_ends():
    whole = box_slot(0, 0, 16 * (RASTER_END + 1), 16 * (RASTER_END + 1))
    widest = box_slot(POSITION_MIN, POSITION_MIN, POSITION_MAX, POSITION_MAX)
    for x, y in CORNERS:
        assert coverage(whole, x, y) == 256
        assert coverage(widest, x, y) == 256
    before = box_slot(-16 * 5, 0, 0, 16 * 10)
    after = box_slot(16 * (RASTER_END + 1), 0, 16 * (RASTER_END + 6), 16 * 10)
    for y in range(10):
        assert coverage(before, 0, y) == 0
        assert coverage(after, RASTER_END, y) == 0
        assert coverage(box_slot(0, 0, 1, 16 * 10), 0, y) == 16
        assert coverage(box_slot(16 * RASTER_END + 15, 0, 16 * (RASTER_END + 1), 16 * 10),
                        RASTER_END, y) == 16


# ============================================================================
# Sweeps
# ============================================================================

def sweep_slot(normal_x, normal_y, edge_0, edge_1):
    return Slot(KIND_SWEEP, (0, 0, 0),
                [word24(normal_x), word24(normal_y), word24(edge_0), word24(edge_1)], 0)


def unit_normal(degrees):
    angle = math.radians(degrees)
    return round(math.cos(angle) * (1 << 22)), round(math.sin(angle) * (1 << 22))


NORMAL_ANGLES = [0, 17, 30, 45, 90, 120, 135, 180, 200, 225, 270, 300, 333]


def band_pixels(normal_x, normal_y, edges):
    """Pixels within 4 pixels of each edge, along three lines across it."""
    length = math.hypot(normal_x, normal_y)
    unit_x, unit_y = normal_x / length, normal_y / length
    pixels = set(CORNERS)
    for edge in edges:
        distance = edge / 256 / (length / (1 << 22))
        for along in (-3000, 37, 2500):
            for across in range(-32, 33):
                point_x = distance * unit_x + across / 8 * unit_x - along * unit_y
                point_y = distance * unit_y + across / 8 * unit_y + along * unit_x
                x, y = math.floor(point_x), math.floor(point_y)
                if in_raster(x, y):
                    pixels.add((x, y))
    return sorted(pixels)


def outside_band(normal_x, normal_y, edge_0, edge_1, x, y):
    """Distance in pixels of the pixel's centre outside the band (negative within)."""
    length = math.hypot(normal_x, normal_y)
    position = (normal_x * (2 * x + 1) + normal_y * (2 * y + 1)) / length / 2
    return max(edge_0 / 256 * (1 << 22) / length - position,
               position - edge_1 / 256 * (1 << 22) / length)


# Bands in 1/256 pixel of a unit normal, placed by the angle so that both
# edges cross the raster
def bands(degrees):
    normal_x, normal_y = unit_normal(degrees)
    middle = 256 * (normal_x * 3000 + normal_y * 2000) // (1 << 22)
    return [(middle, middle), (middle - 77, middle + 77), (middle - 256, middle + 300),
            (middle + 5, middle + 5 + 256 * 40), (middle - 1, middle)]


def test_sweep_zero_width():
    for degrees in NORMAL_ANGLES:
        normal_x, normal_y = unit_normal(degrees)
        edges = [edge for edge, _ in bands(degrees)] + [0, 128, 256 * RASTER_END]
        for edge in edges:
            slot = sweep_slot(normal_x, normal_y, edge, edge)
            for x, y in band_pixels(normal_x, normal_y, [edge]):
                assert coverage(slot, x, y) == 0, \
                    "sweep at %d degrees, c0 = c1 = %d: (%d, %d) is covered" \
                    % (degrees, edge, x, y)
    for edge in (EDGE_MIN, EDGE_MAX):
        for normal_x, normal_y in ((1 << 22, 0), (-(1 << 22), 0), ((1 << 23) - 1, (1 << 23) - 1)):
            slot = sweep_slot(normal_x, normal_y, edge, edge)
            for x, y in CORNERS:
                assert coverage(slot, x, y) == 0


def test_sweep_far_field():
    for degrees in NORMAL_ANGLES:
        normal_x, normal_y = unit_normal(degrees)
        for edge_0, edge_1 in bands(degrees):
            slot = sweep_slot(normal_x, normal_y, edge_0, edge_1)
            for x, y in band_pixels(normal_x, normal_y, [edge_0, edge_1]):
                if outside_band(normal_x, normal_y, edge_0, edge_1, x, y) > 1:
                    assert coverage(slot, x, y) == 0, \
                        "sweep at %d degrees, band %d to %d: (%d, %d) is covered" \
                        % (degrees, edge_0, edge_1, x, y)


def test_sweep_raster_ends():
    unit = 1 << 22
    end = 256 * (RASTER_END + 1)
    for normal_x, normal_y, transpose in ((unit, 0, False), (0, unit, True)):
        def at(slot, column, row):
            return coverage(slot, row, column) if transpose else coverage(slot, column, row)
        whole = sweep_slot(normal_x, normal_y, 0, end)
        before = sweep_slot(normal_x, normal_y, -256 * 4, 0)
        after = sweep_slot(normal_x, normal_y, end, end + 256 * 4)
        for row in (0, 9, RASTER_END):
            assert at(whole, 0, row) == 256 and at(whole, RASTER_END, row) == 256
            assert at(before, 0, row) == 0
            assert at(after, RASTER_END, row) == 0
    falling = sweep_slot(-unit, -unit, -2 * end, 0)
    for x, y in CORNERS:
        assert coverage(falling, x, y) == 256
