#!/usr/bin/env python3
# ============================================================================
# gen_tile_cases.py : stimulus and expected pixels for the tile testbench
# ============================================================================

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from curves import curve_words                                  # noqa: E402
from render_model import (CFG_CURVE_BASE, CFG_OBJECT_BASE,      # noqa: E402
                          CFG_OBJECT_WORDS, KIND_BOX, KIND_CIRCLE,
                          KIND_NONE, KIND_SWEEP, OBJECTS, ROOT,
                          SLOT_COLOR_B, SLOT_COLOR_RG, TILE_LATENCY, Slot,
                          TileTables, blend, circle_radius_sq, circle_scale,
                          coverage, curve_code, pack_pixel, round_shift,
                          segment_fields, segment_of, segment_word, signed,
                          sweep_position, tile_pixel)
from curves import segment_span                                 # noqa: E402

COMMAND = "python3 model/gen_tile_cases.py"
CASES = ROOT / "tests" / "cases"

# Array sizes of the testbench
STIM_WORDS = 16384
EXPECT_WORDS = 16384

# Stimulus operations, bits [47:44] of a word
OP_IDLE = 0x0
OP_WRITE = 0x1
OP_PIXEL = 0x2
OP_PROBE = 0x3
OP_RESET = 0x4
OP_RESET_WRITE = 0x5
OP_END = 0xF

WIDTH = 7680
HEIGHT = 4320
RESET_CYCLES = 8
PROBE_LEAD = 32


# ============================================================================
# Field encoding
# ============================================================================

def position(pixels):
    """S15.4 word of a position in pixels."""
    value = max(-(1 << 19), min((1 << 19) - 1, round(pixels * 16)))
    return value & 0xFFFFF


def normal(component):
    """S1.22 word of a normal component."""
    value = max(-(1 << 23), min((1 << 23) - 1, round(component * (1 << 22))))
    return value & 0xFFFFFF


def edge(pixels):
    """S15.8 word of a sweep edge in pixels."""
    value = max(-(1 << 23), min((1 << 23) - 1, round(pixels * 256)))
    return value & 0xFFFFFF


def box(color, x0, y0, x1, y1):
    params = [position(x0), position(y0), position(x1), position(y1)]
    return Slot(KIND_BOX, color, params, 0)


def circle(color, centre_x, centre_y, radius_pixels=None, radius=None):
    if radius is None:
        radius = round(radius_pixels * 16)
    params = [position(centre_x), position(centre_y), radius,
              circle_radius_sq(radius)]
    return Slot(KIND_CIRCLE, color, params, circle_scale(radius))


def sweep(color, normal_x, normal_y, edge_0, edge_1):
    params = [normal(normal_x), normal(normal_y), edge(edge_0), edge(edge_1)]
    return Slot(KIND_SWEEP, color, params, 0)


def empty(color=(0, 0, 0)):
    return Slot(KIND_NONE, color, [0, 0, 0, 0], 0)


# ============================================================================
# Curves
# ============================================================================

CURVES = {name: curve_words(name) for name in ("pq", "hlg", "sdr")}

# Code equal to the segment offset, so low bits of the linear value show
CURVES["offset"] = [segment_word(0, 1, 0)] * 32


def random_curve(rng):
    words = []
    for segment in range(32):
        base = rng.choice([0, 4095, rng.randrange(4096)])
        slope = rng.choice([0, 0xFFFF, rng.randrange(1 << 16)])
        shift = rng.choice([0, 15, rng.randrange(16)])
        words.append(segment_word(base, slope, shift))
    return words


# ============================================================================
# Stimulus script
# ============================================================================

class Script:
    """Cycle-by-cycle stimulus of one run and the pixels it expects."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.expected = []
        self.tables = TileTables()
        self.last_input = (0, 0, 0)
        self.busy = 0
        self.epochs = []
        self.changed = True

    def _word(self, op, high, low):
        self.words.append((op << 44) | (high << 32) | low)

    @staticmethod
    def _inputs(x, y, index):
        return index & 0xF, ((x & 0x1FFF) << 16) | (y & 0x1FFF)

    def idle(self, cycles, x=0, y=0, index=0):
        for _ in range(cycles):
            self._word(OP_IDLE, *self._inputs(x, y, index))
        self.busy = max(0, self.busy - cycles)

    def flush(self):
        """Let judged pixels leave the tile before its tables change."""
        self.idle(self.busy, *self.last_input)

    def reset(self, cycles=RESET_CYCLES, traffic=None, writes=()):
        """rst high for CYCLES; TRAFFIC gives inputs, WRITES (addr, data)
        are offered during the last cycles and must be dropped."""
        traffic = list(traffic or [])
        writes = list(writes)

        # pixels in the tile when rst rises have no defined result, so the
        # last judged ones leave first while unjudged traffic goes on
        while self.busy:
            self.idle(1, self.rng.randrange(8192), self.rng.randrange(8192),
                      self.rng.randrange(16))
        for cycle in range(cycles):
            if cycle >= cycles - len(writes):
                addr, data = writes[cycle - (cycles - len(writes))]
                self._word(OP_RESET_WRITE, addr & 0xFF, data & 0xFFFFFFFF)
            else:
                x, y, index = traffic[cycle] if cycle < len(traffic) \
                    else self.last_input
                self._word(OP_RESET, *self._inputs(x, y, index))
        self.tables = TileTables()
        self.busy = 0
        self.changed = True

    def write(self, addr, data):
        self._word(OP_WRITE, addr & 0xFF, data & 0xFFFFFFFF)
        self.tables.write(addr, data)
        self.changed = True

    def load(self, tables, noise=False, stray=0):
        """Write every word of TABLES, then STRAY writes to addresses that
        hold no table word. NOISE fills bits outside each field."""
        self.flush()
        for addr, data in tables.words():
            if noise:
                data |= self.rng.getrandbits(32) & ~field_mask(addr)
            self.write(addr, data)
        unused = list(range(CFG_OBJECT_BASE + CFG_OBJECT_WORDS * OBJECTS,
                            256))
        for addr in self.rng.sample(unused, min(stray, len(unused))):
            self.write(addr, self.rng.getrandbits(32))

    def pixel(self, x, y, index, probe=False):
        self._word(OP_PROBE if probe else OP_PIXEL, *self._inputs(x, y, index))
        self.expected.append(pack_pixel(tile_pixel(self.tables, x, y, index)))
        if self.changed:
            self.epochs.append((self.tables.copy(), set()))
            self.changed = False
        self.epochs[-1][1].add((x, y, index))
        self.last_input = (x, y, index)
        self.busy = TILE_LATENCY

    def pixels(self, points):
        for x, y, index in points:
            self.pixel(x, y, index)

    def probe(self, first, second):
        """Latency probe: FIRST held long enough to fill the pipeline, then
        SECOND, whose pixel must differ from FIRST's."""
        if tile_pixel(self.tables, *first) == tile_pixel(self.tables, *second):
            raise ValueError("%s: probe pixels are equal" % self.name)
        for _ in range(PROBE_LEAD):
            self.pixel(*first)
        self.pixel(*second, probe=True)

    def save(self):
        self.flush()
        self._word(OP_END, 0, len(self.expected))
        if len(self.words) > STIM_WORDS or len(self.expected) > EXPECT_WORDS:
            raise ValueError("%s: run too long" % self.name)
        stim = CASES / ("tile_%s_stim.hex" % self.name)
        expect = CASES / ("tile_%s_expect.hex" % self.name)
        with stim.open("w") as handle:
            handle.write("// %s: generated by %s, %d of %d words of 48 bits "
                         "(op, index or address, x or data, y)\n"
                         % (stim.name, COMMAND, len(self.words), STIM_WORDS))
            for word in self.words:
                handle.write("%X_%03X_%04X_%04X\n"
                             % (word >> 44, (word >> 32) & 0xFFF,
                                (word >> 16) & 0xFFFF, word & 0xFFFF))
        with expect.open("w") as handle:
            handle.write("// %s: generated by %s, %d of %d words of 36 bits "
                         "(R, G, B)\n"
                         % (expect.name, COMMAND, len(self.expected),
                            EXPECT_WORDS))
            for pixel in self.expected:
                handle.write("%03X_%03X_%03X\n"
                             % (pixel >> 24, (pixel >> 12) & 0xFFF,
                                pixel & 0xFFF))
        return len(self.words), len(self.expected)


def field_mask(addr):
    """Bits of a table word that its fields use."""
    if addr < 0x20:
        return 0xFFFF if addr & 1 else 0xFFFFFFFF
    if addr < 0x40:
        return 0xFFFFFFFF
    word = (addr - CFG_OBJECT_BASE) % CFG_OBJECT_WORDS
    return (0x3, 0xFFFFFFFF, 0xFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF,
            0xFFFFFF, 0xFFFFF)[word]


# ============================================================================
# Content helpers
# ============================================================================

def random_color(rng, top=65535):
    return tuple(rng.choice([0, top, rng.randrange(top + 1)])
                 for _ in range(3))


def random_palette(rng, top=65535):
    return [random_color(rng, top) for _ in range(16)]


def make_tables(palette, curve, slots):
    slots = list(slots) + [empty()] * OBJECTS
    return TileTables(list(palette), list(curve), slots[:OBJECTS])


def window(rng, x_first, y_first, columns, rows):
    """Consecutive pixels of a window, line by line, with random indexes."""
    points = []
    for y in range(y_first, y_first + rows):
        for x in range(x_first, x_first + columns):
            if 0 <= x < 8192 and 0 <= y < 8192:
                points.append((x, y, rng.randrange(16)))
    return points


def line(rng, x_first, x_last, y):
    return [(x, y, rng.randrange(16))
            for x in range(max(0, x_first), min(8191, x_last) + 1)]


def edge_points(rng, count):
    """Pixels on the four edges of the 8K raster."""
    points = []
    for _ in range(count):
        side = rng.randrange(4)
        if side == 0:
            points.append((0, rng.randrange(HEIGHT), rng.randrange(16)))
        elif side == 1:
            points.append((rng.randrange(WIDTH), 0, rng.randrange(16)))
        elif side == 2:
            points.append((WIDTH - 1, rng.randrange(HEIGHT),
                           rng.randrange(16)))
        else:
            points.append((rng.randrange(WIDTH), HEIGHT - 1,
                           rng.randrange(16)))
    return points


def corner_points(rng):
    points = []
    for x_first, y_first in ((0, 0), (WIDTH - 6, 0), (0, HEIGHT - 4),
                             (WIDTH - 6, HEIGHT - 4)):
        points += window(rng, x_first, y_first, 6, 4)
    points += line(rng, 0, 47, 0) + line(rng, WIDTH - 48, WIDTH - 1,
                                         HEIGHT - 1)
    points += [(0, y, rng.randrange(16)) for y in range(0, 24)]
    points += [(WIDTH - 1, y, rng.randrange(16))
               for y in range(HEIGHT - 24, HEIGHT)]
    return points


def start(script, tables, **options):
    """Reset, first load and the latency probe."""
    script.reset(RESET_CYCLES,
                 traffic=[(script.rng.randrange(8192),
                           script.rng.randrange(8192),
                           script.rng.randrange(16))
                          for _ in range(RESET_CYCLES)])
    script.load(tables, **options)
    for x, y in ((0, 0), (3001, 1999), (5555, 3333), (7000, 100)):
        first = (x, y, 0)
        for index in range(1, 16):
            second = (x, y, index)
            if tile_pixel(script.tables, *first) != \
                    tile_pixel(script.tables, *second):
                script.probe(first, second)
                return
    raise ValueError("%s: no pixel pair for the latency probe" % script.name)


# ============================================================================
# Table bit coverage
# ============================================================================

# A table bit counts as covered when inverting it, in the tables that a run
# holds, changes some judged pixel. Curve bits count per channel, because
# every channel has a curve of its own. The shifted curve term (offset times
# slope, rounded and shifted) counts per channel and bit, stuck at 0 and at 1.

TERM_BITS = 31


def table_bits():
    """(address, bit, channel) of every field bit; channel None for all."""
    bits = []
    for entry in range(16):
        bits += [(2 * entry, bit, None) for bit in range(32)]
        bits += [(2 * entry + 1, bit, None) for bit in range(16)]
    for segment in range(32):
        # Segments 0 to 3 hold one value each, whose offset is 0, so their
        # slope and shift can't change a code.
        used = range(32) if segment >= 4 else range(12)
        bits += [(CFG_CURVE_BASE + segment, bit, channel)
                 for bit in used for channel in range(3)]
    for number in range(OBJECTS):
        base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * number
        for word in range(CFG_OBJECT_WORDS):
            mask = field_mask(base + word)
            bits += [(base + word, bit, None) for bit in range(32)
                     if mask >> bit & 1]
    return bits


def term_faults():
    """(channel, bit, stuck value) of the shifted curve term.

    The term is below 2^30 (16383 * 65535 plus a rounding half), so bit 30
    is only checked stuck at 1.
    """
    return [(channel, bit, value) for channel in range(3)
            for bit in range(TERM_BITS) for value in (0, 1)
            if not (bit == TERM_BITS - 1 and value == 0)]


def term_code(curve, value, bit=None, stuck=0):
    segment, offset = segment_of(value)
    base, slope, shift = segment_fields(curve[segment])
    term = round_shift(offset * slope, shift)
    if bit is not None:
        term = term | (1 << bit) if stuck else term & ~(1 << bit)
    return min(base + term, 4095)


def channel_value(background, slots, amounts, channel):
    value = background
    for slot, amount in zip(slots, amounts):
        value = blend(value, slot.color[channel], amount)
    return value


def bit_coverage(scripts):
    """Table bits and term faults that no judged pixel of SCRIPTS shows."""
    open_bits = set(table_bits())
    open_terms = set(term_faults())
    for script in scripts:
        for tables, points in script.epochs:
            if not open_bits and not open_terms:
                break
            pixels = []
            for x, y, index in sorted(points):
                amounts = [coverage(slot, x, y) for slot in tables.slots]
                linear = [channel_value(tables.palette[index][channel],
                                        tables.slots, amounts, channel)
                          for channel in range(3)]
                codes = [curve_code(tables.curve, value) for value in linear]
                pixels.append((x, y, index, amounts, linear, codes))

            for channel, bit, stuck in list(open_terms):
                for pixel in pixels:
                    value = pixel[4][channel]
                    if term_code(tables.curve, value, bit, stuck) != \
                            pixel[5][channel]:
                        open_terms.discard((channel, bit, stuck))
                        break

            words = dict(tables.words())
            for fault in list(open_bits):
                if fault_shows(tables, words, pixels, *fault):
                    open_bits.discard(fault)
    return sorted(open_bits), sorted(open_terms)


def fault_shows(tables, words, pixels, addr, bit, channel):
    """True when inverting BIT of table word ADDR changes a pixel."""
    faulty = tables.copy()
    faulty.write(addr, words[addr] ^ (1 << bit))

    if addr < CFG_CURVE_BASE:
        entry = addr >> 1
        channel = 2 if addr & 1 else (0 if bit >= 16 else 1)
        for x, y, index, amounts, linear, codes in pixels:
            if index != entry:
                continue
            value = channel_value(faulty.palette[index][channel],
                                  tables.slots, amounts, channel)
            if curve_code(tables.curve, value) != codes[channel]:
                return True
        return False

    if addr < CFG_OBJECT_BASE:
        segment = addr - CFG_CURVE_BASE
        for pixel in pixels:
            value = pixel[4][channel]
            if segment_of(value)[0] == segment and \
                    curve_code(faulty.curve, value) != pixel[5][channel]:
                return True
        return False

    number = (addr - CFG_OBJECT_BASE) // CFG_OBJECT_WORDS
    word = (addr - CFG_OBJECT_BASE) % CFG_OBJECT_WORDS
    slot = faulty.slots[number]
    if word in (SLOT_COLOR_RG, SLOT_COLOR_B):
        channel = 2 if word == SLOT_COLOR_B else (0 if bit >= 16 else 1)
        for x, y, index, amounts, linear, codes in pixels:
            if amounts[number] == 0:
                continue
            value = channel_value(tables.palette[index][channel],
                                  faulty.slots, amounts, channel)
            if curve_code(tables.curve, value) != codes[channel]:
                return True
        return False
    for x, y, index, amounts, linear, codes in pixels:
        amount = coverage(slot, x, y)
        if amount == amounts[number]:
            continue
        changed = list(amounts)
        changed[number] = amount
        for channel in range(3):
            value = channel_value(tables.palette[index][channel],
                                  tables.slots, changed, channel)
            if curve_code(tables.curve, value) != codes[channel]:
                return True
    return False


# ============================================================================
# Runs
# ============================================================================

def run_edges():
    script = Script("edges", 1)
    rng = script.rng
    colors = [random_color(rng) for _ in range(8)]
    loads = [
        # boxes over the corners, off screen, full and inverted
        [box(colors[0], -3.5, -2.25, 2.3125, 1.75),
         box(colors[1], 7677.3125, 4317.5625, 7700.0, 4333.0),
         box(colors[2], -40.0, -20.0, -1.0, -0.0625)],
        [box(colors[3], 7680.0, 0.0, 7690.0, 4320.0),
         box(colors[4], -2048.0, -0.5, 2048.0, 0.5),
         box(colors[5], -32768.0, -32768.0, 32767.9375, 32767.9375)],
        [box(colors[6], 100.0, 100.0, 20.0, 20.0),
         box(colors[7], 7678.4375, -3.0, 7679.5625, 4319.9375),
         box(colors[0], -0.9375, 4319.0625, 9.0, 4325.0)],
        # circles over the corners and off screen
        [circle(colors[1], 0.0, 0.0, 10.3125),
         circle(colors[2], 7679.75, 4319.25, 37.5),
         circle(colors[3], -300.0, -300.0, 255.0)],
        [circle(colors[4], -5.0, 12.0, 20.0),
         circle(colors[5], 7690.0, 4330.0, 16.75),
         circle(colors[6], -32768.0, -32768.0, 255.0)],
        # sweeps along the edges and off screen
        [sweep(colors[7], 1.0, 0.0, -2.5, 1.3),
         sweep(colors[0], 0.0, 1.0, 4318.2, 4400.0),
         sweep(colors[1], 0.6, 0.8, -100.0, -10.0)],
        [sweep(colors[2], 0.0, -1.0, -0.75, 3.0),
         sweep(colors[3], -1.0, 0.0, -7680.0, -7677.6),
         sweep(colors[4], 0.0, 1.0, -1000.0, 0.25)],
        # one of each kind
        [box(colors[5], 7670.5, 4310.25, 7685.0, 4330.0),
         circle(colors[6], 6.5, -4.0, 9.0),
         sweep(colors[7], 0.70710678, -0.70710678, -2.0, 2.0)],
    ]
    curves = ["sdr", "pq", "hlg", "offset"]
    for number, slots in enumerate(loads):
        palette = random_palette(rng, 16383 if number % 4 == 3 else 65535)
        tables = make_tables(palette, CURVES[curves[number % 4]], slots)
        if number == 0:
            start(script, tables, noise=True, stray=8)
        else:
            script.load(tables, noise=True, stray=8)
        script.pixels(corner_points(rng) + edge_points(rng, 40))
    return script


def run_circle():
    script = Script("circle", 2)
    rng = script.rng
    palette = random_palette(rng)

    # full rate over three circles of r = 255
    slots = [circle((65535, 0, 4096), 300.0, 300.0, 255.0),
             circle((0, 65535, 30000), 500.25, 350.75, 255.0),
             circle((20000, 20000, 65535), 400.5, 600.4375, 255.0)]
    start(script, make_tables(palette, CURVES["pq"], slots))
    for y in (46, 300, 555):
        script.pixels(line(rng, 40, 660, y))

    # largest and smallest radii
    slots = [circle((65535, 65535, 0), 1000.0, 1000.0, radius=4095),
             circle((0, 0, 65535), 1100.5, 1000.25, radius=3),
             circle((40000, 0, 0), 1200.0, 1000.0, radius=8)]
    script.load(make_tables(palette, CURVES["sdr"], slots))
    for y in (745, 1000):
        script.pixels(line(rng, 740, 1262, y))

    # R2 and SCALE not as the loader writes them
    slots = []
    for _ in range(OBJECTS):
        radius = rng.choice([4080, 4095, rng.randrange(4096)])
        params = [position(rng.uniform(2000, 2600)),
                  position(rng.uniform(2000, 2600)), radius,
                  rng.getrandbits(24)]
        slots.append(Slot(KIND_CIRCLE, random_color(rng), params,
                          rng.getrandbits(20)))
    script.load(make_tables(palette, CURVES["offset"], slots))
    for _ in range(4):
        y = rng.randrange(1900, 2700)
        script.pixels(line(rng, 1950, 2650, y)[::3])

    # centres far off screen
    slots = [circle((65535, 0, 0), -32768.0, 100.0, 255.0),
             circle((0, 65535, 0), 32767.9375, 32767.9375, 255.0),
             circle((0, 0, 65535), 8191.5, 8191.5, 255.9375)]
    script.load(make_tables(palette, CURVES["hlg"], slots))
    script.pixels(corner_points(rng) + window(rng, 8180, 8180, 12, 12))
    return script


def run_sweep():
    script = Script("sweep", 3)
    rng = script.rng
    palette = random_palette(rng)
    length = math.hypot(WIDTH, HEIGHT)
    diagonal = (WIDTH / length, HEIGHT / length)

    def band_at(normal_x, normal_y, x, y, before, after):
        params = [normal(normal_x), normal(normal_y), 0, 0]
        centre = sweep_position(params, x, y) / 256
        return sweep(random_color(rng), normal_x, normal_y,
                     centre - before, centre + after)

    # far corner, with the normal along the diagonal and turned back
    slots = [band_at(diagonal[0], diagonal[1], 7679, 4319, 3.0, 0.3),
             band_at(-diagonal[0], -diagonal[1], 7677, 4318, 0.7, 2.2),
             band_at(0.6, -0.8, 7679, 4319, 5.0, 5.0)]
    start(script, make_tables(palette, CURVES["sdr"], slots))
    script.pixels(window(rng, WIDTH - 20, HEIGHT - 10, 20, 10))

    slots = [band_at(-0.8, -0.6, 7679, 4319, 0.5, 0.5),
             band_at(-0.6, 0.8, 7679, 4319, 1.5, 0.25),
             band_at(-diagonal[0], -diagonal[1], 0, 0, 4.0, 4.0)]
    script.load(make_tables(palette, CURVES["offset"], slots))
    script.pixels(window(rng, WIDTH - 16, HEIGHT - 8, 16, 8)
                  + window(rng, 0, 0, 8, 4))

    # widest values of the normal and the edges
    slots = [sweep((65535, 0, 0), -2.0, -2.0, -32768.0, 32767.99),
             sweep((0, 65535, 0), 1.9999997, 1.9999997, 32760.0, 32767.99),
             sweep((0, 0, 65535), -2.0, 1.9999997, 10.0, -10.0)]
    script.load(make_tables(palette, CURVES["pq"], slots))
    script.pixels(window(rng, 8176, 8184, 16, 8) + corner_points(rng)
                  + window(rng, 0, 0, 8, 4))

    slots = [band_at(-1.0, -1.0, 8191, 8191, 0.4, 0.4),
             band_at(1.0, 1.0, 8191, 8191, 0.2, 0.1),
             band_at(-2.0, -2.0, 8191, 8190, 0.0, 0.6)]
    script.load(make_tables(palette, CURVES["offset"], slots))
    script.pixels(window(rng, 8184, 8184, 8, 8))

    # thin and wide bands at random angles
    for _ in range(3):
        slots = []
        for _ in range(OBJECTS):
            angle = rng.uniform(-math.pi, math.pi)
            x, y = rng.randrange(WIDTH), rng.randrange(HEIGHT)
            slots.append(band_at(math.cos(angle), math.sin(angle), x, y,
                                 rng.uniform(0, 3), rng.uniform(0, 40)))
        script.load(make_tables(random_palette(rng), CURVES["hlg"], slots))
        for slot in slots:
            x, y = rng.randrange(WIDTH), rng.randrange(HEIGHT)
            script.pixels(line(rng, x - 40, x + 40, y))
        script.pixels(edge_points(rng, 40))
    return script


def run_overlap():
    script = Script("overlap", 4)
    rng = script.rng
    palette = [(0, 0, 0), (65535, 65535, 65535)] + random_palette(rng)[2:]
    red, green, blue = (65535, 0, 0), (0, 65535, 0), (0, 0, 65535)

    shapes = [
        lambda color: box(color, 1000.3125, 500.5625, 1020.75, 510.1875),
        lambda color: circle(color, 1012.0, 506.0, 7.3125),
        lambda color: sweep(color, 0.8, 0.6, 1112.2, 1116.9),
    ]
    orders = [(red, green, blue), (blue, red, green), (green, blue, red)]
    for number, colors in enumerate(orders):
        slots = [shape(color) for shape, color in zip(shapes, colors)]
        curve = CURVES["sdr"] if number != 1 else CURVES["offset"]
        tables = make_tables(palette, curve, slots)
        if number == 0:
            start(script, tables)
        else:
            script.load(tables)
        script.pixels(window(rng, 998, 497, 26, 16))

    # equal boxes: the result depends on slot order only
    for colors in ([(65535, 0, 65535), (0, 0, 0), (30000, 65535, 1)],
                   [(0, 0, 0), (30000, 65535, 1), (65535, 0, 65535)]):
        slots = [box(color, 2000.4375, 300.5625, 2003.1875, 302.25)
                 for color in colors]
        script.load(make_tables(palette, CURVES["offset"], slots))
        script.pixels(window(rng, 1999, 299, 6, 5))

    # colour extremes and rounding of the blend
    small = [(rng.randrange(16384), rng.randrange(16384),
              rng.randrange(16384)) for _ in range(16)]
    slots = [sweep((16383, 0, 8191), 1.0, 0.0, 3000.0, 3000.0 + 1 / 256),
             sweep((0, 16383, 1), 0.0, 1.0, 100.0, 101.0),
             box((12345, 1, 16383), 2990.0625, 95.0, 3010.0, 105.9375)]
    script.load(make_tables(small, CURVES["offset"], slots))
    script.pixels(window(rng, 2988, 94, 24, 13))

    slots = [box((65535, 65535, 65535), 0.0, 0.0, 64.0, 64.0),
             circle((0, 0, 0), 32.0, 32.0, 20.0),
             sweep((65535, 0, 65535), 0.0, 1.0, 31.9, 32.3)]
    script.load(make_tables(palette, CURVES["pq"], slots))
    script.pixels(window(rng, 8, 28, 48, 8))
    return script


def run_curve():
    script = Script("curve", 5)
    rng = script.rng

    # first and last value of every segment, besides 0, 1, 2 and 3
    values = []
    for segment in range(4, 32):
        first, width = segment_span(segment)
        values += [first, first + width - 1]
    rng.shuffle(values)
    values += [rng.randrange(65536) for _ in range(96)]
    special = [(value, value, value) for value in (0, 1, 2, 3, 65535)]
    palettes = [special + [tuple(values[3 * i:3 * i + 3]) for i in range(11)],
                special + [tuple(values[3 * i:3 * i + 3])
                           for i in range(11, 22)]]

    # kinds are zero, the other slot words are not
    slots = [Slot(KIND_NONE, random_color(rng),
                  [rng.getrandbits(24) for _ in range(4)],
                  rng.getrandbits(20)) for _ in range(OBJECTS)]
    loads = [(name, palette) for name in ("pq", "hlg", "sdr")
             for palette in palettes]
    for number, (name, palette) in enumerate(loads):
        tables = make_tables(palette, CURVES[name], slots)
        if number == 0:
            start(script, tables)
        else:
            script.load(tables)
        for index in range(16):
            script.pixel(rng.randrange(WIDTH), rng.randrange(HEIGHT), index)
        script.pixels([(rng.randrange(WIDTH), rng.randrange(HEIGHT),
                        rng.randrange(16)) for _ in range(16)])

    # segment words at their extremes
    for _ in range(2):
        for palette in palettes:
            script.load(make_tables(palette, random_curve(rng), slots))
            script.pixels([(rng.randrange(WIDTH), rng.randrange(HEIGHT),
                            index) for index in range(16)])
    return script


def run_reset():
    script = Script("reset", 6)
    rng = script.rng
    slots = [box((65535, 0, 0), 10.25, 5.5, 30.0, 9.0),
             circle((0, 65535, 0), 20.0, 8.0, 6.5),
             sweep((0, 0, 65535), 0.6, 0.8, 14.0, 16.5)]
    tables = make_tables(random_palette(rng), CURVES["sdr"], slots)
    start(script, tables)
    script.pixels(window(rng, 8, 2, 24, 10))

    # reset in mid traffic clears every table
    traffic = window(rng, 8, 2, 24, 1)[:RESET_CYCLES]
    script.reset(RESET_CYCLES, traffic=traffic)
    script.pixels(window(rng, 8, 2, 24, 10))

    # writes during reset are dropped; one in the first cycle after is kept
    script.flush()
    script.reset(RESET_CYCLES, writes=[(0x20, segment_word(0x5A5, 0, 0)),
                                       (0x0A, 0xFFFFFFFF)])
    script.write(0x20, segment_word(0x123, 0, 0))
    for segment in range(1, 32):
        script.write(0x20 + segment, CURVES["offset"][segment])
    script.pixels([(x, 7, index) for index in range(16) for x in (0, 19)])

    # palette alone, then kinds and colours alone
    script.flush()
    for addr, data in make_tables(random_palette(rng, 16383), [0] * 32,
                                  []).words()[:32]:
        script.write(addr, data)
    script.pixels(window(rng, 8, 2, 24, 3))
    script.flush()
    for slot, kind in enumerate((KIND_BOX, KIND_CIRCLE, KIND_SWEEP)[:OBJECTS]):
        base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * slot
        script.write(base, kind)
        script.write(base + 1, 0x3FFF0000 | rng.randrange(16384))
        script.write(base + 2, rng.randrange(16384))
    script.pixels(window(rng, 0, 0, 24, 3))

    # shortest reset, then a full load
    script.flush()
    script.reset(1)
    script.pixels(window(rng, 8, 2, 8, 2))
    script.load(tables)
    script.pixels(window(rng, 8, 2, 24, 10))
    return script


def random_object(rng, color):
    kind = rng.choice((KIND_BOX, KIND_CIRCLE, KIND_SWEEP))
    x, y = rng.uniform(-100, WIDTH + 100), rng.uniform(-100, HEIGHT + 100)
    if kind == KIND_BOX:
        return box(color, x, y, x + rng.uniform(0, 400),
                   y + rng.uniform(0, 300))
    if kind == KIND_CIRCLE:
        return circle(color, x, y, radius=rng.randrange(4096))
    angle = rng.uniform(-math.pi, math.pi)
    slot = sweep(color, math.cos(angle), math.sin(angle), 0, 0)
    centre = sweep_position(slot.params, int(x) % 8192, int(y) % 8192) / 256
    return sweep(color, math.cos(angle), math.sin(angle),
                 centre - rng.uniform(0, 50), centre + rng.uniform(0, 50))


def boundary_point(rng, slot):
    """A point near the outline of SLOT, where coverage is partial."""
    params = slot.params
    if slot.kind == KIND_BOX:
        x0, y0, x1, y1 = (signed(value, 20) / 16 for value in params)
        return rng.choice((x0, x1)), rng.uniform(y0 - 2, y1 + 2)
    if slot.kind == KIND_CIRCLE:
        angle = rng.uniform(-math.pi, math.pi)
        radius = params[2] / 16
        return (signed(params[0], 20) / 16 + radius * math.cos(angle),
                signed(params[1], 20) / 16 + radius * math.sin(angle))
    normal_x = signed(params[0], 24) / (1 << 22)
    normal_y = signed(params[1], 24) / (1 << 22)
    distance = signed(rng.choice(params[2:]), 24) / 256
    along = rng.uniform(-3000, 3000)
    return (normal_x * distance - normal_y * along,
            normal_y * distance + normal_x * along)


def run_workload():
    script = Script("workload", 7)
    rng = script.rng
    names = ["sdr", "pq", "hlg", "offset"]
    kinds_seen = {KIND_BOX: 0, KIND_CIRCLE: 0, KIND_SWEEP: 0}
    for number in range(8):
        slots = [random_object(rng, random_color(rng))
                 for _ in range(OBJECTS)]
        for slot in slots:
            kinds_seen[slot.kind] += 1
        top = 16383 if names[number % 4] == "offset" else 65535
        tables = make_tables(random_palette(rng, top),
                             CURVES[names[number % 4]], slots)
        if number == 0:
            start(script, tables, stray=4)
        else:
            script.load(tables, noise=bool(number % 2), stray=4)
        for _ in range(24):
            x, y = boundary_point(rng, rng.choice(slots))
            if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
                x, y = rng.uniform(0, WIDTH), rng.uniform(0, HEIGHT)
            script.pixels(line(rng, int(x) - 12, int(x) + 11, int(y)))
        script.pixels([(rng.randrange(WIDTH), rng.randrange(HEIGHT),
                        rng.randrange(16)) for _ in range(100)])
    if min(kinds_seen.values()) < 3:
        raise ValueError("workload: too few objects of a kind %s"
                         % kinds_seen)
    return script


def moved(slot, velocity_x, velocity_y):
    """SLOT moved by a velocity in pixels, as a motion load writes it.

    Box and circle positions keep bits [23:20] equal to their sign.
    """
    params = list(slot.params)

    def step(index, pixels, bits, scale):
        value = signed(params[index], bits) + round(pixels * scale)
        limit = 1 << (bits - 1)
        params[index] = max(-limit, min(limit - 1, value)) & 0xFFFFFF

    if slot.kind in (KIND_BOX, KIND_CIRCLE):
        step(0, velocity_x, 20, 16)
        step(1, velocity_y, 20, 16)
        if slot.kind == KIND_BOX:
            step(2, velocity_x, 20, 16)
            step(3, velocity_y, 20, 16)
    elif slot.kind == KIND_SWEEP:
        step(2, velocity_x, 24, 256)
        step(3, velocity_x, 24, 256)
    return Slot(slot.kind, slot.color, params, slot.scale)


def slot_words(number, slot):
    base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * number
    red, green, blue = slot.color
    data = [slot.kind, (red << 16) | green, blue] + list(slot.params) \
        + [slot.scale]
    return [(base + word, value) for word, value in enumerate(data)]


def ring(rng, centre_x, centre_y, radius, count):
    """Pixels within about a pixel of a circle's outline."""
    points = []
    for _ in range(count):
        angle = rng.uniform(-math.pi, math.pi)
        distance = radius + rng.uniform(-1.5, 1.5)
        x = int(centre_x + distance * math.cos(angle))
        y = int(centre_y + distance * math.sin(angle))
        if 0 <= x < 8192 and 0 <= y < 8192:
            points.append((x, y, rng.randrange(16)))
    return points


def outline_points(rng, slot, count):
    """Pixels near the outline of SLOT, where a small change shows."""
    params = slot.params
    if slot.kind == KIND_CIRCLE:
        return ring(rng, signed(params[0], 20) / 16,
                    signed(params[1], 20) / 16, params[2] / 16, count)
    points = []
    for _ in range(count):
        x, y = boundary_point(rng, slot)
        x, y = int(x) + rng.randrange(-1, 2), int(y) + rng.randrange(-1, 2)
        if 0 <= x < 8192 and 0 <= y < 8192:
            points.append((x, y, rng.randrange(16)))
    return points


def run_motion():
    script = Script("motion", 8)
    rng = script.rng
    palette = random_palette(rng)

    def check(slots, count=60):
        for slot in slots:
            script.pixels(outline_points(rng, slot, count))

    def motion(slots, velocities):
        """Rewrite P0 to P3 of every slot, as a motion load does."""
        slots = [moved(slot, *velocity)
                 for slot, velocity in zip(slots, velocities)]
        script.flush()
        for number, slot in enumerate(slots):
            for addr, data in slot_words(number, slot)[3:7]:
                script.write(addr, data)
        return slots

    # circles in every slot, moved over three frames
    slots = [circle((65535, 9000, 0), 300.0, 200.0, 20.0),
             circle((0, 65535, 30000), 320.25, 210.5, 31.5),
             circle((5000, 0, 65535), 280.5, 230.0, 12.25)][:OBJECTS]
    start(script, make_tables(palette, CURVES["sdr"], slots))
    check(slots)
    velocities = [(3.5, -2.0), (-1.25, 4.0625), (0.0625, 0.0)]
    for _ in range(3):
        slots = motion(slots, velocities)
        check(slots)

    # slot 0 box whose bottom edge is near the top of the raster
    slots = [box((65535, 65535, 0), 2.0, -5.0, 40.5, 3.6875),
             sweep((0, 20000, 65535), 0.6, 0.8, 50.0, 58.25),
             circle((40000, 0, 0), 70.0, 12.0, 9.5)][:OBJECTS]
    script.load(make_tables(palette, CURVES["pq"], slots), noise=True)
    script.pixels(window(rng, 0, 0, 44, 10))
    velocities = [(0.5, 1.25), (-0.75, 0.0), (1.0, 1.0)]
    for _ in range(2):
        slots = motion(slots, velocities)
        script.pixels(window(rng, 0, 0, 44, 10))
        check(slots[1:], 30)

    # slot 0 sweep whose far edge lies below 1024 pixels
    slots = [sweep((0, 65535, 0), 1.0, 0.0, 100.0, 300.5),
             box((65535, 0, 0), 280.0, 12.0, 312.0, 13.5),
             circle((0, 0, 65535), 295.0, 30.0, 6.0)][:OBJECTS]
    script.load(make_tables(palette, CURVES["hlg"], slots))
    script.pixels(line(rng, 290, 340, 10) + line(rng, 90, 110, 11))
    velocities = [(2.5, 0.0), (-1.0, 0.5), (0.0, -1.0)]
    for _ in range(2):
        slots = motion(slots, velocities)
        script.pixels(line(rng, 290, 340, 10) + line(rng, 90, 110, 11))
        check(slots[1:], 30)
    slots = [sweep((0, 65535, 0), 0.0, -1.0, -1000.0, -600.25)] + slots[1:]
    script.load(make_tables(palette, CURVES["offset"], slots))
    script.pixels(line(rng, 400, 420, 598) + line(rng, 400, 420, 603))

    # slot words in other orders: SCALE first, reversed and shuffled
    orders = [[7, 0, 1, 2, 3, 4, 5, 6], [7, 6, 5, 4, 3, 2, 1, 0]]
    for _ in range(2):
        orders.append(rng.sample(range(CFG_OBJECT_WORDS), CFG_OBJECT_WORDS))
    for number, order in enumerate(orders):
        slots = [circle(random_color(rng), rng.uniform(500, 700),
                        rng.uniform(500, 700), rng.uniform(4, 60))
                 for _ in range(OBJECTS)]
        if number == 2:
            slots[0] = box(random_color(rng), 500.25, 498.0, 540.0, 520.5)
        script.flush()
        for slot_number, slot in enumerate(slots):
            words = slot_words(slot_number, slot)
            for word in order:
                script.write(*words[word])
        for slot in slots:
            script.pixels(outline_points(rng, slot, 40))

    # one word of a slot alone
    slots = [circle(random_color(rng), 900.0 + 60 * number, 900.0, 25.0)
             for number in range(OBJECTS)]
    script.load(make_tables(palette, CURVES["sdr"], slots))
    for number, slot in enumerate(slots):
        script.flush()
        words = slot_words(number, slot)
        script.write(words[7][0], circle_scale(round(25.0 * 16)) // 2)
        check(slots, 20)
        script.flush()
        script.write(*words[7])
        script.write(words[6][0], circle_radius_sq(24 * 16))
        check(slots, 20)
        script.flush()
        script.write(*words[6])
    check(slots, 20)
    return script


def high_term(segment, bit):
    """(offset, slope, shift) whose curve term is 2^BIT plus a little."""
    width = segment_span(segment)[1]
    for shift in range(16):
        for offset in range(width - 1, 0, -1):
            target = 1 << (bit + shift)
            slope = -(-target // offset)
            if slope > 0xFFFF:
                break
            term = round_shift(offset * slope, shift)
            if (1 << bit) <= term < (1 << bit) + 1024:
                return offset, slope, shift
    raise ValueError("no curve term of bit %d in segment %d"
                     % (bit, segment))


def run_segments():
    script = Script("segments", 9)
    rng = script.rng
    slots = [empty(random_color(rng)) for _ in range(OBJECTS)]

    def check(curve, values):
        """Every value on every channel, a different one on each."""
        count = len(values)
        entries = [tuple(values[(k + channel * count // 3) % count]
                         for channel in range(3)) for k in range(count)]
        entries += [(0, 0, 0)] * (-len(entries) % 16)
        for first in range(0, len(entries), 16):
            tables = make_tables(entries[first:first + 16], curve, slots)
            script.flush()
            for addr, data in tables.words()[:32]:
                script.write(addr, data)
            script.pixels([(rng.randrange(WIDTH), rng.randrange(HEIGHT),
                            index) for index in range(16)])

    # Segment b + 2 gives a term of 2^b plus a little, so a lost bit b
    # leaves a code below 4095
    curve = random_curve(rng)
    values = []
    for bit in range(12, 30):
        segment = bit + 2
        offset, slope, shift = high_term(segment, bit)
        curve[segment] = segment_word(rng.randrange(3000), slope, shift)
        first, width = segment_span(segment)
        values += [first + offset, first + rng.randrange(width)]
    start(script, make_tables(random_palette(rng), curve, slots))
    check(curve, values)

    # Small terms on the short segments, and codes that cross 4095 by
    # one on the long ones
    curve = random_curve(rng)
    values = []
    for segment in range(4, 19):
        curve[segment] = segment_word(rng.randrange(400),
                                      rng.randrange(300, 1500), 0)
        first, width = segment_span(segment)
        values += [first + 1, first + width - 1]
    for segment in range(19, 32):
        first, width = segment_span(segment)
        shift = rng.randrange(8)
        slope = rng.randrange(1, 0x10000)
        reach = round_shift((width - 1) * slope, shift)
        base = rng.randrange(max(0, 4096 - reach), 4096)
        curve[segment] = segment_word(base, slope, shift)
        limit = next((offset for offset in range(width)
                      if base + round_shift(offset * slope, shift) >= 4095),
                     width - 1)
        values += [first + offset for offset in
                   {max(0, limit - 1), limit, min(width - 1, limit + 1),
                    rng.randrange(limit + 1), width - 1}]
    script.load(make_tables([(0, 0, 0)] * 16, curve, slots))
    check(curve, values)

    # Every segment within range, so that no slope bit hides in saturation
    curve = random_curve(rng)
    values = []
    for segment in range(4, 32):
        first, width = segment_span(segment)
        shift = rng.randrange(12)
        while (2000 << shift) < width - 1:
            shift += 1
        slope = rng.randrange(1, min(0x10000, (2000 << shift) // (width - 1))
                              + 1)
        curve[segment] = segment_word(rng.randrange(2000), slope, shift)
        values += [first + 1, first + rng.randrange(width), first + width - 1]
    script.load(make_tables([(0, 0, 0)] * 16, curve, slots))
    check(curve, values)
    return script


RUNS = {"edges": run_edges, "circle": run_circle, "sweep": run_sweep,
        "overlap": run_overlap, "curve": run_curve, "reset": run_reset,
        "motion": run_motion, "segments": run_segments,
        "workload": run_workload}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    scripts = []
    for name, build in RUNS.items():
        script = build()
        words, pixels = script.save()
        scripts.append(script)
        print("tile_%s: %d cycles, %d pixels" % (name, words, pixels))

    open_bits, open_terms = bit_coverage(scripts)
    for addr, bit, channel in open_bits:
        print("table word 0x%02X bit %d%s shows in no pixel"
              % (addr, bit, "" if channel is None
                 else " of channel %d" % channel))
    for channel, bit, stuck in open_terms:
        print("curve term bit %d of channel %d stuck at %d shows in no pixel"
              % (bit, channel, stuck))
    print("table bits shown: %d of %d, curve term faults shown: %d of %d"
          % (len(table_bits()) - len(open_bits), len(table_bits()),
             len(term_faults()) - len(open_terms), len(term_faults())))
    if open_bits or open_terms:
        sys.exit("%d table bits and %d curve term faults uncovered"
                 % (len(open_bits), len(open_terms)))


if __name__ == "__main__":
    main()
