# ============================================================================
# render_model.py : bit-exact reference model of the renderer
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "render_pkg.sv"


# ============================================================================
# Package constants
# ============================================================================

def package_int(name, text=None):
    """Value of the integer localparam NAME of rtl/render_pkg.sv.

    The right-hand side may use integer literals, + - * ( ) and the names of
    other integer localparams of the package.
    """
    if text is None:
        text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*([^;]+);" % name, text)
    if match is None:
        raise KeyError("no localparam int %s in %s" % (name, PACKAGE))
    expression = match.group(1).strip()
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    for other in sorted(names, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % other, str(package_int(other, text)),
                            expression)
    if not re.fullmatch(r"[0-9+\-*() ]+", expression):
        raise ValueError("can't evaluate %s = %s" % (name, match.group(1)))
    return int(eval(expression, {"__builtins__": {}}))


OBJECTS = package_int("OBJECTS")
TILE_LATENCY = package_int("TILE_LATENCY")
RENDER_LATENCY = package_int("RENDER_LATENCY")

PORTS = 4
PALETTE_ENTRIES = 16
SEGMENTS = 32

KIND_NONE = 0
KIND_BOX = 1
KIND_CIRCLE = 2
KIND_SWEEP = 3

CFG_PALETTE_BASE = 0x00
CFG_CURVE_BASE = 0x20
CFG_OBJECT_BASE = 0x40
CFG_OBJECT_WORDS = 8

SLOT_KIND = 0
SLOT_COLOR_RG = 1
SLOT_COLOR_B = 2
SLOT_P0 = 3
SLOT_P1 = 4
SLOT_P2 = 5
SLOT_P3 = 6
SLOT_SCALE = 7

COVERAGE_FULL = 256
CHANNEL_MAX = 65535
CODE_MAX = 4095
SCALE_MAX = (1 << 20) - 1


# ============================================================================
# Integer helpers
# ============================================================================

def signed(value, bits):
    """Two's complement value of the low BITS bits of VALUE."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, bits):
    """Round half up of VALUE / 2^BITS, as floor((v + 2^(n-1)) / 2^n)."""
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


# ============================================================================
# Tile tables
# ============================================================================

@dataclass
class Slot:
    """One object slot of a tile as its table words hold it.

    kind is 0 to 3, color is (R, G, B) in 16-bit linear light, params holds
    the 24-bit words P0 to P3 as written and scale the 20-bit SCALE word.
    """
    kind: int = KIND_NONE
    color: tuple = (0, 0, 0)
    params: list = field(default_factory=lambda: [0, 0, 0, 0])
    scale: int = 0


@dataclass
class TileTables:
    """Palette, curve segments and object slots of one tile.

    palette is 16 (R, G, B) tuples, curve is 32 segment words in the table
    format ([11:0] base, [27:12] slope, [31:28] shift) and slots holds
    OBJECTS Slot entries in blend order. A new TileTables is the state after
    a tile reset, with every word zero.
    """
    palette: list = field(
        default_factory=lambda: [(0, 0, 0)] * PALETTE_ENTRIES)
    curve: list = field(default_factory=lambda: [0] * SEGMENTS)
    slots: list = field(
        default_factory=lambda: [Slot() for _ in range(OBJECTS)])

    def copy(self):
        return TileTables(list(self.palette), list(self.curve),
                          [Slot(s.kind, s.color, list(s.params), s.scale)
                           for s in self.slots])

    def write(self, addr, data):
        """Apply one cfg_ bus write; addresses outside the table are ignored."""
        addr &= 0xFF
        data &= 0xFFFFFFFF
        if addr < CFG_CURVE_BASE:
            entry = addr >> 1
            red, green, blue = self.palette[entry]
            if addr & 1:
                blue = data & 0xFFFF
            else:
                red, green = data >> 16, data & 0xFFFF
            self.palette[entry] = (red, green, blue)
            return True
        if addr < CFG_OBJECT_BASE:
            self.curve[addr - CFG_CURVE_BASE] = data
            return True
        number = (addr - CFG_OBJECT_BASE) // CFG_OBJECT_WORDS
        if number >= OBJECTS:
            return False
        slot = self.slots[number]
        word = (addr - CFG_OBJECT_BASE) % CFG_OBJECT_WORDS
        if word == SLOT_KIND:
            slot.kind = data & 0x3
        elif word == SLOT_COLOR_RG:
            slot.color = (data >> 16, data & 0xFFFF, slot.color[2])
        elif word == SLOT_COLOR_B:
            slot.color = (slot.color[0], slot.color[1], data & 0xFFFF)
        elif word == SLOT_SCALE:
            slot.scale = data & SCALE_MAX
        else:
            slot.params[word - SLOT_P0] = data & 0xFFFFFF
        return True

    def words(self):
        """Every table word as (cfg address, data), in address order."""
        result = []
        for entry, (red, green, blue) in enumerate(self.palette):
            result.append((CFG_PALETTE_BASE + 2 * entry, (red << 16) | green))
            result.append((CFG_PALETTE_BASE + 2 * entry + 1, blue))
        for segment, word in enumerate(self.curve):
            result.append((CFG_CURVE_BASE + segment, word))
        for number, slot in enumerate(self.slots):
            base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * number
            red, green, blue = slot.color
            result.append((base + SLOT_KIND, slot.kind))
            result.append((base + SLOT_COLOR_RG, (red << 16) | green))
            result.append((base + SLOT_COLOR_B, blue))
            for index, value in enumerate(slot.params):
                result.append((base + SLOT_P0 + index, value))
            result.append((base + SLOT_SCALE, slot.scale))
        return result

    @classmethod
    def from_words(cls, words):
        tables = cls()
        for addr, data in words:
            tables.write(addr, data)
        return tables


# ============================================================================
# Coverage
# ============================================================================

def box_coverage(params, x, y):
    """Exact box-filter area of a box (S15.4 corners) over pixel (x, y)."""
    x0, y0, x1, y1 = (signed(value, 20) for value in params)
    overlap_x = clamp(min(x1, 16 * x + 16) - max(x0, 16 * x), 0, 16)
    overlap_y = clamp(min(y1, 16 * y + 16) - max(y0, 16 * y), 0, 16)
    return overlap_x * overlap_y


def circle_coverage(params, scale, x, y):
    """Edge-distance coverage of a circle; R2 and SCALE come from the table."""
    centre_x = signed(params[0], 20)
    centre_y = signed(params[1], 20)
    radius = params[2] & 0xFFF
    radius_sq = params[3] & 0xFFFFFF
    dx = min(abs(16 * x + 8 - centre_x), 8191)
    dy = min(abs(16 * y + 8 - centre_y), 8191)
    edge = clamp(radius_sq - (dx * dx + dy * dy), -16 * radius, 16 * radius)
    return clamp((edge * scale + (1 << 27) + (1 << 19)) >> 20, 0, 256)


def sweep_position(params, x, y):
    """Sweep coordinate s of the pixel centre, in 1/256 pixel."""
    normal_x = signed(params[0], 24)
    normal_y = signed(params[1], 24)
    return (normal_x * (2 * x + 1) + normal_y * (2 * y + 1) + (1 << 14)) >> 15


def sweep_coverage(params, x, y):
    """One-dimensional box filter across the band from c0 to c1."""
    edge_0 = signed(params[2], 24)
    edge_1 = signed(params[3], 24)
    position = sweep_position(params, x, y)
    return clamp(min(position + 128, edge_1) - max(position - 128, edge_0),
                 0, 256)


def coverage(slot, x, y):
    """Coverage of SLOT over pixel (x, y), 0 to 256."""
    if slot.kind == KIND_BOX:
        return box_coverage(slot.params, x, y)
    if slot.kind == KIND_CIRCLE:
        return circle_coverage(slot.params, slot.scale, x, y)
    if slot.kind == KIND_SWEEP:
        return sweep_coverage(slot.params, x, y)
    return 0


# ============================================================================
# Compositor and curve
# ============================================================================

def blend(base, color, amount):
    """One channel of C = C + (K - C) * c, rounded half up and clamped."""
    return clamp(base + (((color - base) * amount + 128) >> 8), 0, CHANNEL_MAX)


def composite(background, slots, x, y):
    """Linear colour of pixel (x, y) after blending every slot in order."""
    color = tuple(background)
    for slot in slots:
        amount = coverage(slot, x, y)
        color = tuple(blend(base, top, amount)
                      for base, top in zip(color, slot.color))
    return color


def segment_of(value):
    """(segment index, offset) of a 16-bit channel value."""
    if value < 2:
        return value, 0
    lead = value.bit_length() - 1
    segment = 2 * lead + ((value >> (lead - 1)) & 1)
    offset = 0 if value < 4 else value & ((1 << (lead - 1)) - 1)
    return segment, offset


def segment_fields(word):
    """(base, slope, shift) of a curve segment word."""
    return word & 0xFFF, (word >> 12) & 0xFFFF, (word >> 28) & 0xF


def segment_word(base, slope, shift):
    return (base & 0xFFF) | ((slope & 0xFFFF) << 12) | ((shift & 0xF) << 28)


def curve_code(curve, value):
    """12-bit code of a 16-bit channel value through 32 segment words."""
    segment, offset = segment_of(value)
    base, slope, shift = segment_fields(curve[segment])
    step = round_shift(offset * slope, shift)
    return min(base + step, CODE_MAX)


# ============================================================================
# Tile
# ============================================================================

def tile_pixel(tables, x, y, index):
    """(R, G, B) 12-bit codes that a tile with TABLES gives for (x, y, index)."""
    color = composite(tables.palette[index & 0xF], tables.slots, x, y)
    return tuple(curve_code(tables.curve, channel) for channel in color)


def pack_pixel(pixel):
    """36-bit out_pixel word {R, G, B} of an (R, G, B) tuple."""
    red, green, blue = pixel
    return (red << 24) | (green << 12) | blue


# ============================================================================
# Loader arithmetic
# ============================================================================

GAMUT_MATRICES = {
    0: ((27205, -9628, -1194), (-2041, 18561, -137), (-297, -1648, 18329)),
    1: ((22013, -4623, -1006), (-1070, 17626, -172), (46, -321, 16659)),
    2: ((16384, 0, 0), (0, 16384, 0), (0, 0, 16384)),
}
GAMUT_MATRICES[3] = GAMUT_MATRICES[2]


def gamut_convert(color, gamut):
    """Colour in BT.2020 converted by the Q14 matrix that GAMUT selects."""
    matrix = GAMUT_MATRICES[gamut & 0x3]
    return tuple(
        clamp(round_shift(sum(m * c for m, c in zip(row, color)), 14),
              0, CHANNEL_MAX)
        for row in matrix)


def circle_scale(radius):
    """SCALE (U0.20) for a radius in 1/16 pixel."""
    if radius == 0:
        return SCALE_MAX
    return min(((1 << 24) + radius) // (2 * radius), SCALE_MAX)


def circle_radius_sq(radius):
    return radius * radius


def circle_words(radius_word):
    """(slot field, data) of a circle's P2, P3 and SCALE words in a full load.

    RADIUS_WORD is OBJ_P2, with the radius r in bits [11:0]. P2 always goes
    out with bit 3 set, because the tile clamps the edge distance to 16 * P2
    and SCALE saturates for r up to 8. For r = 0 the P3 word, whose data
    r * r is 0, goes to the KIND field instead, so the slot takes kind 0 and
    its P3 is not written.
    """
    radius = radius_word & 0xFFF
    target = SLOT_KIND if radius == 0 else SLOT_P3
    return [(SLOT_P2, (radius_word & 0xFFFFFF) | 0x8),
            (target, circle_radius_sq(radius)),
            (SLOT_SCALE, circle_scale(radius))]


# ============================================================================
# Register map
# ============================================================================

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_H_ACTIVE = 0x02
REG_V_ACTIVE = 0x03
REG_GAMUT = 0x04
REG_CURVE = 0x05
REG_PALETTE = 0x10
REG_OBJECT = 0x40
REG_OBJECT_STRIDE = 0x10

CONTROL_COMMIT = 0x1
CONTROL_HOLD = 0x2

STATUS_LOAD_LATE = 0x1
STATUS_STROBE_ERROR = 0x2

RING_OK = 0x00
RING_NOT_READY = 0x01
RING_NO_REGISTER = 0x02

OBJECT_MASKS = (0xFF03, 0xFFFFFFFF, 0xFFFF,
                0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF, 0xFFFFFFFF)


def register_mask(offset):
    """Writable bits of a port register offset, or None for no register."""
    fixed = {REG_CONTROL: 0x3, REG_STATUS: 0x3, REG_H_ACTIVE: 0x7FF,
             REG_V_ACTIVE: 0x1FFF, REG_GAMUT: 0x3, REG_CURVE: 0x7}
    if offset in fixed:
        return fixed[offset]
    if REG_PALETTE <= offset < REG_PALETTE + 2 * PALETTE_ENTRIES:
        return 0xFFFF if offset & 1 else 0xFFFFFFFF
    if REG_OBJECT <= offset < REG_OBJECT + REG_OBJECT_STRIDE * OBJECTS:
        word = (offset - REG_OBJECT) % REG_OBJECT_STRIDE
        if word < len(OBJECT_MASKS):
            return OBJECT_MASKS[word]
    return None


def object_register(number, word):
    return REG_OBJECT + REG_OBJECT_STRIDE * number + word


# ============================================================================
# Renderer
# ============================================================================

@dataclass
class Working:
    """Per-slot state that motion loads act on, set by a full load.

    kind and params follow the slot's words on the table bus, as the
    loader's own copy does, so a word that a load does not send leaves them
    as they were.
    """
    kind: int = KIND_NONE
    params: list = field(default_factory=lambda: [0, 0, 0, 0])
    number: int = 0

    def follow(self, word, data):
        if word == SLOT_KIND:
            self.kind = data & 0x3
        elif SLOT_P0 <= word <= SLOT_P3:
            self.params[word - SLOT_P0] = data & 0xFFFFFF


class Renderer:
    """Transaction-level model of render_top.

    A new Renderer is in the state after a pixel reset that has ended: every
    register of the map is zero, every tile table is zero, and the stream
    loader discards beats up to and including the next beat with tlast. The
    pattern memories and curve stores hold None for words never written,
    because a reset leaves them as they were; reading such a word raises
    ValueError.

    Register access (ring packets): write(addr, data) and read(addr), with
    the status codes RING_OK, RING_NOT_READY and RING_NO_REGISTER.
    Hardware status events: status_event(port, bits).
    Stream: stream_beat(tdest, data, last) and stream_packet(tdest, beats).
    Frames: frame_load(port) for every accepted frame strobe.
    Pixels: pattern_index(port, x, y) and pixel(port, x, y).
    Resets: pixel_reset(), or enter_pixel_reset() and leave_pixel_reset()
    around requests that arrive while the pixel logic is in reset, and
    ring_reset().
    """

    def __init__(self):
        self.pattern = [[None] * 256 for _ in range(PORTS)]
        self.curve_store = [[None] * 256 for _ in range(PORTS)]
        self.in_pixel_reset = False
        self.pixel_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def pixel_reset(self):
        """Effect of a whole pixel reset (section 9.1); memories are kept."""
        self.registers = [dict() for _ in range(PORTS)]
        self.tables = [TileTables() for _ in range(PORTS)]
        self.working = [[Working() for _ in range(OBJECTS)]
                        for _ in range(PORTS)]
        self.stream_discard = True
        self.stream_beat_number = 0

    def ring_reset(self):
        """Effect of a ring reset alone (section 9.2): nothing of the model.

        Registers, HOLD included, tables, working positions and memories
        all keep their values. Only an access in flight is uncertain, which
        the caller settles.
        """

    def enter_pixel_reset(self):
        self.in_pixel_reset = True
        self.pixel_reset()

    def leave_pixel_reset(self):
        self.in_pixel_reset = False

    # ------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------

    @staticmethod
    def _decode(addr):
        addr &= 0xFFFF
        if addr >= 0x400:
            return None
        port, offset = addr >> 8, addr & 0xFF
        mask = register_mask(offset)
        if mask is None:
            return None
        return port, offset, mask

    def register(self, port, offset):
        """Stored value of a register (CONTROL reads HOLD and COMMIT)."""
        return self.registers[port].get(offset, 0)

    def write(self, addr, data, status_set=0):
        """Ring write of DATA to register ADDR; returns the response status.

        status_set holds STATUS bits that hardware sets in the same cycle;
        they stay set even if DATA clears them.
        """
        if self.in_pixel_reset:
            return RING_NOT_READY
        decoded = self._decode(addr)
        if decoded is None:
            return RING_NO_REGISTER
        port, offset, mask = decoded
        data &= 0xFFFFFFFF
        values = self.registers[port]
        if offset == REG_CONTROL:
            commit = (values.get(REG_CONTROL, 0) | data) & CONTROL_COMMIT
            values[REG_CONTROL] = commit | (data & CONTROL_HOLD)
        elif offset == REG_STATUS:
            old = values.get(REG_STATUS, 0)
            values[REG_STATUS] = (old & ~data & mask) | (status_set & mask)
        else:
            values[offset] = data & mask
        return RING_OK

    def read(self, addr):
        """Ring read of register ADDR; returns (data, status)."""
        if self.in_pixel_reset:
            return 0, RING_NOT_READY
        decoded = self._decode(addr)
        if decoded is None:
            return 0, RING_NO_REGISTER
        port, offset, _ = decoded
        return self.registers[port].get(offset, 0), RING_OK

    def status_event(self, port, bits):
        """Hardware sets STATUS bits (STATUS_LOAD_LATE, STATUS_STROBE_ERROR)."""
        values = self.registers[port]
        values[REG_STATUS] = values.get(REG_STATUS, 0) | (bits & 0x3)

    # ------------------------------------------------------------------
    # Pattern load stream
    # ------------------------------------------------------------------

    def stream_beat(self, tdest, data, last):
        """One accepted beat of load_axis; returns True if it was written."""
        number = self.stream_beat_number
        self.stream_beat_number = 0 if last else number + 1
        if self.stream_discard:
            if last:
                self.stream_discard = False
            return False
        port = tdest & 0x3
        data &= (1 << 64) - 1
        if tdest & 0x4:
            if number >= 128:
                return False
            self.curve_store[port][2 * number] = data & 0xFFFFFFFF
            self.curve_store[port][2 * number + 1] = data >> 32
        else:
            if number >= 256:
                return False
            self.pattern[port][number] = data
        return True

    def stream_packet(self, tdest, beats):
        """A whole packet of 64-bit BEATS to TDEST, tlast on the last beat."""
        for position, data in enumerate(beats):
            self.stream_beat(tdest, data, position == len(beats) - 1)

    # ------------------------------------------------------------------
    # Frame loads
    # ------------------------------------------------------------------

    def frame_load(self, port):
        """Load started by an accepted frame strobe of PORT (section 6).

        Returns (tables, words): a copy of the port's tile tables after the
        load and cfg_ words (address, data) in address order. For a motion
        load they are the words that it writes into each of the port's four
        tiles, for a full load every table word as the load leaves it.

        A motion load moves each slot by the kind and slot order that the
        last full load took and by the velocity that OBJ_VELOCITY holds at
        the frame strobe, or by none while HOLD is set at the strobe.
        """
        if self.in_pixel_reset:
            raise RuntimeError("frame load while the pixel logic is in reset")
        control = self.register(port, REG_CONTROL)
        if control & CONTROL_COMMIT:
            words = self._full_load(port)
        else:
            words = self._motion_load(port, bool(control & CONTROL_HOLD))
        return self.tables[port].copy(), words

    def _full_load(self, port):
        values = self.registers[port]
        values[REG_CONTROL] = values.get(REG_CONTROL, 0) & ~CONTROL_COMMIT
        gamut = values.get(REG_GAMUT, 0)
        tables = self.tables[port]

        # palette
        for entry in range(PALETTE_ENTRIES):
            red_green = values.get(REG_PALETTE + 2 * entry, 0)
            blue = values.get(REG_PALETTE + 2 * entry + 1, 0)
            color = (red_green >> 16, red_green & 0xFFFF, blue)
            tables.palette[entry] = gamut_convert(color, gamut)

        # curve
        first = 32 * values.get(REG_CURVE, 0)
        for segment in range(SEGMENTS):
            word = self.curve_store[port][first + segment]
            if word is None:
                raise ValueError("curve store %d word %d was never written"
                                 % (port, first + segment))
            tables.curve[segment] = word

        # objects by priority, then by number
        def priority(number):
            return (values.get(object_register(number, 0), 0) >> 8) & 0xFF
        order = sorted(range(OBJECTS), key=lambda number: (priority(number),
                                                           number))
        for slot_number, number in enumerate(order):
            kind = values.get(object_register(number, 0), 0) & 0x3
            red_green = values.get(object_register(number, 1), 0)
            blue = values.get(object_register(number, 2), 0)
            params = [values.get(object_register(number, 3 + i), 0)
                      for i in range(4)]
            red, green, blue = gamut_convert(
                (red_green >> 16, red_green & 0xFFFF, blue), gamut)
            words = [(SLOT_COLOR_RG, (red << 16) | green),
                     (SLOT_COLOR_B, blue),
                     (SLOT_KIND, kind),
                     (SLOT_P0, params[0]),
                     (SLOT_P1, params[1])]
            if kind == KIND_CIRCLE:
                words += circle_words(params[2])
            else:
                words += [(SLOT_P2, params[2]), (SLOT_P3, params[3]),
                          (SLOT_SCALE, 0)]

            # tiles and working copy both take the words as sent
            base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * slot_number
            working = self.working[port][slot_number]
            working.number = number

            # The circle terms put r * r into every slot's working P3 ahead
            # of its words, and no word overwrites it for a circle of r = 0.
            working.params[3] = circle_radius_sq(params[2] & 0xFFF)
            for word, data in words:
                tables.write(base + word, data)
                working.follow(word, data)
        return tables.words()

    def _motion_load(self, port, held=False):
        tables = self.tables[port]
        words = []
        values = self.registers[port]
        for slot_number, state in enumerate(self.working[port]):
            params = state.params
            velocity = values.get(object_register(state.number, 7), 0)
            if held:
                velocity = 0
            velocity_x = signed(velocity, 16)
            velocity_y = signed(velocity >> 16, 16)
            if state.kind in (KIND_BOX, KIND_CIRCLE):
                moves = ((0, velocity_x), (1, velocity_y))
                if state.kind == KIND_BOX:
                    moves += ((2, velocity_x), (3, velocity_y))
                for index, step in moves:
                    moved = saturate_signed(signed(params[index], 20) + step,
                                            20)
                    params[index] = moved & 0xFFFFFF
            elif state.kind == KIND_SWEEP:
                for index in (2, 3):
                    moved = saturate_signed(
                        signed(params[index], 24) + 16 * velocity_x, 24)
                    params[index] = moved & 0xFFFFFF
            slot = tables.slots[slot_number]
            slot.params = list(params)
            base = CFG_OBJECT_BASE + CFG_OBJECT_WORDS * slot_number
            for index, value in enumerate(params):
                words.append((base + SLOT_P0 + index, value))
        return words

    # ------------------------------------------------------------------
    # Pixels
    # ------------------------------------------------------------------

    def pattern_index(self, port, x, y):
        """Background index of pixel (x, y) from the port's pattern memory."""
        address = (y % 64) * 4 + (x % 64) // 16
        word = self.pattern[port][address]
        if word is None:
            raise ValueError("pattern memory %d word %d was never written"
                             % (port, address))
        return (word >> (4 * (x % 16))) & 0xF

    def pixel(self, port, x, y):
        """(R, G, B) codes of pixel (x, y) of PORT with its current tables."""
        return tile_pixel(self.tables[port], x, y,
                          self.pattern_index(port, x, y))
