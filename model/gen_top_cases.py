#!/usr/bin/env python3
# ============================================================================
# gen_top_cases.py : command and expected files of the top testbench
# ============================================================================

import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import curves  # noqa: E402
from render_model import GAMUT_MATRICES, KIND_BOX, KIND_SWEEP, OBJECTS, PORTS, RING_OK, \
    TILE_LATENCY, Renderer, box_coverage, curve_code, pack_pixel, segment_word, \
    tile_pixel  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_top_cases.py"

# ============================================================================
# Bench flags and limits
# ============================================================================

NONBLOCK = 1
NOT_READY_OK = 2
ALT_DATA = 4
OPTIONAL = 8
AFTER_HIT = 16
BUSY_PAIR = 32

RING_LIMIT = 16          # ring cycles from a request to its response
RING_LIMIT_LOAD = 48     # the same while a load of the port may run
RING_OP_CYCLES = 170     # fewest pixel cycles that a ring access takes
RING_OP_BUDGET = 450     # most, for the watchdog
FULL_LOAD_MAX = 256
MOTION_LOAD_MAX = 64
LOAD_SURE = 8            # cycles after a frame strobe in which a load surely runs
FULL_LOAD = TILE_LATENCY + 6 + 4 * (16 + 2 * OBJECTS)
MOTION_LOAD = TILE_LATENCY + 3 + 4 * OBJECTS
VBLANK = 300
LOST_LINE_STEP = 1       # a line strobe lost to a load still counts its line

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_H_ACTIVE = 0x02
REG_V_ACTIVE = 0x03
REG_GAMUT = 0x04
REG_CURVE = 0x05
REG_PALETTE = 0x10
REG_OBJECT = 0x40


def address(port, offset):
    return (port << 8) | offset


def sext24(value):
    return value & 0xFFFFFF


# ============================================================================
# Case builder
# ============================================================================

class Case:
    """Command stream and expected groups of one bench run.

    The builder keeps the reference model in step with the commands and
    follows each port's raster, so that strobes get the outcome that the
    specification gives them. Times are pixel cycles from the start; after a
    blocking ring access the time is a lower bound. Loads are taken to last
    up to FULL_LOAD_MAX or MOTION_LOAD_MAX cycles, or, with exact_lengths
    set, exactly FULL_LOAD or MOTION_LOAD, so that a strobe L + 1 cycles
    after the one that started a load starts the next.
    """

    def __init__(self, name, phase_ps, seed):
        self.name = name
        self.model = Renderer()
        self.random = random.Random(seed)
        self.commands = []
        self.expected = [[] for _ in range(PORTS)]
        self.strobes = [0] * PORTS
        self.time = 0
        self.budget = 0
        self.line_count = [0] * PORTS
        self.line_end = [-1] * PORTS
        self.load_start = [-10 ** 9] * PORTS
        self.load_max = [0] * PORTS
        self.load_exact = [False] * PORTS
        self.exact_lengths = False
        self.measure = [False] * PORTS
        self.emit("phase %d" % phase_ps)

    # ------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------

    def emit(self, text):
        self.commands.append(text)

    def wait(self, cycles):
        if cycles > 0:
            self.emit("wait %d" % cycles)
            self.time += cycles
            self.budget += cycles

    def blocked(self):
        """A blocking ring access took an unknown time of at least RING_OP_CYCLES."""
        self.time += RING_OP_CYCLES
        self.budget += RING_OP_BUDGET
        self.load_exact = [False] * PORTS

    def load_state(self, port, edge):
        """'running', 'ended' or 'unknown' for a strobe of PORT at EDGE."""
        since = edge - self.load_start[port]
        if since >= self.load_max[port] + 1:
            return "ended"
        sure = self.load_max[port] if self.exact_lengths else LOAD_SURE
        if self.load_exact[port] and 1 <= since <= sure:
            return "running"
        return "unknown"

    # ------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------

    def ring_raw(self, sent, expect, flags=0, limit=RING_LIMIT, alt=0, second=None, gap=1):
        text = "ring %d %d %08x %d %s" % (flags, limit, alt, len(sent),
                                         " ".join("%02x" % b for b in sent))
        if second is not None:
            text += " %d %d %s" % (gap, len(second), " ".join("%02x" % b for b in second))
        text += " %d %s" % (len(expect), " ".join("%02x" % b for b in expect))
        self.emit(text.rstrip())
        if not flags & NONBLOCK:
            self.blocked()
        else:
            self.budget += RING_OP_BUDGET

    @staticmethod
    def packet(operation, addr, data, status=0, node=1):
        return [(operation << 6) | node, (addr >> 8) & 0xFF, addr & 0xFF,
                (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF,
                status]

    def limit_for(self, addr):
        port = (addr >> 8) & 3
        if self.time - self.load_start[port] <= self.load_max[port] + 2 * RING_OP_CYCLES:
            return RING_LIMIT_LOAD
        return RING_LIMIT

    def write(self, addr, data, flags=0, apply=True, limit=None):
        status = self.model.write(addr, data) if apply else RING_OK
        self.ring_raw(self.packet(1, addr, data), self.packet(3, addr, data, status), flags,
                      limit or self.limit_for(addr))
        return status

    def read(self, addr, flags=0, alt=0, value=None, limit=None):
        data, status = self.model.read(addr)
        if value is not None:
            data = value
        self.ring_raw(self.packet(2, addr, 0), self.packet(3, addr, data, status), flags,
                      limit or self.limit_for(addr), alt)
        return data

    def ring_join(self):
        self.emit("rjoin")
        self.blocked()

    # ------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------

    def stream(self, dest, beats, mask=0xFFFFFFFF, apply=True):
        self.emit("stream %x %08x %d" % (dest, mask, len(beats)))
        for first in range(0, len(beats), 8):
            self.emit("  " + " ".join("%016x" % b for b in beats[first:first + 8]))
        if apply:
            self.model.stream_packet(dest, beats)
        self.budget += 3 * len(beats)

    def stream_join(self):
        self.emit("sjoin")

    def flush(self, dest=0, data=0xF1F1F1F1F1F1F1F1):
        """One-beat packet that ends the discard after a pixel reset."""
        self.stream(dest, [data])

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def start(self):
        self.emit("limit LIMIT")
        self.emit("bothrst 16 6")
        self.budget += 200
        self.wait(20)
        self.flush()

    def pixel_reset(self, cycles=8):
        self.emit("pixrst %d" % cycles)
        self.model.pixel_reset()
        self.time += cycles + 1
        self.budget += cycles + 1
        self.line_count = [0] * PORTS
        self.line_end = [-1] * PORTS
        self.load_start = [-10 ** 9] * PORTS

    def ring_reset(self, cycles=4):
        self.emit("ringrst %d" % cycles)
        self.model.ring_reset()
        self.time += 10 * cycles
        self.budget += 11 * cycles + 30

    def both_reset(self, pixel_cycles=8, ring_cycles=4):
        self.emit("bothrst %d %d" % (pixel_cycles, ring_cycles))
        self.model.pixel_reset()
        self.time += 10 * ring_cycles
        self.budget += 11 * ring_cycles + 30
        self.line_count = [0] * PORTS
        self.line_end = [-1] * PORTS
        self.load_start = [-10 ** 9] * PORTS

    # ------------------------------------------------------------------
    # Strobes
    # ------------------------------------------------------------------

    def strobe(self, frames=(), lines=(), width=1, expect=None):
        """Drive strobes for WIDTH cycles; EXPECT names the outcome to check."""
        edge = self.time
        outcomes = {}
        for port in frames:
            outcomes[port] = self._frame(port, edge)
        for port in lines:
            outcomes[port] = self._line(port, edge)
            self.strobes[port] += 1
        if expect is not None:
            for port, outcome in expect.items():
                if outcomes[port] != outcome:
                    raise AssertionError("%s: port %d strobe at %d gives %s, case wants %s"
                                         % (self.name, port, edge, outcomes[port], outcome))
        mask_f = sum(1 << p for p in frames)
        mask_l = sum(1 << p for p in lines)
        self.emit("strobe %x %x %d" % (mask_f, mask_l, width))
        self.time += width
        self.budget += width
        return outcomes

    def _active(self, port, edge):
        return edge <= self.line_end[port]

    def _frame(self, port, edge):
        if self._active(port, edge):
            self.model.status_event(port, 0x2)
            return "ignored"
        state = self.load_state(port, edge)
        if state == "unknown":
            raise AssertionError("%s: port %d frame strobe at %d meets a load of unknown length"
                                 % (self.name, port, edge))
        self.line_count[port] = 0
        if state == "running":
            self.model.status_event(port, 0x1)
            return "late"
        full = bool(self.model.register(port, REG_CONTROL) & 1)
        self.model.frame_load(port)
        self.load_start[port] = edge
        if self.exact_lengths:
            self.load_max[port] = FULL_LOAD if full else MOTION_LOAD
        else:
            self.load_max[port] = FULL_LOAD_MAX if full else MOTION_LOAD_MAX
        self.load_exact[port] = True
        return "full" if full else "motion"

    def _line(self, port, edge):
        seq = self.strobes[port]
        if self._active(port, edge):
            self.model.status_event(port, 0x2)
            return "ignored"
        state = self.load_state(port, edge)
        if state == "unknown":
            raise AssertionError("%s: port %d line strobe at %d meets a load of unknown length"
                                 % (self.name, port, edge))
        if state == "running":
            # The lost line still takes its place in the frame.
            self.model.status_event(port, 0x1)
            self.line_count[port] += LOST_LINE_STEP
            return "lost"
        y = self.line_count[port]
        v_active = self.model.register(port, REG_V_ACTIVE)
        h_active = self.model.register(port, REG_H_ACTIVE)
        if y >= v_active:
            return "none"
        # A strobe up to edge S + H_ACTIVE - 1 falls during the line, so the
        # next line can follow its last read without a gap.
        self.line_count[port] += 1
        self.line_end[port] = edge + h_active - 1
        groups = []
        for n in range(h_active):
            word = 0
            for lane in range(4):
                word |= pack_pixel(self.model.pixel(port, 4 * n + lane, y)) << (36 * lane)
            groups.append(word)
        measure = 0
        if self.measure[port]:
            self.measure[port] = False
            measure = 1
            self._check_distinct(port, groups)
        self.expected[port].append((seq, int(y == 0), measure, groups))
        return "line"

    def _check_distinct(self, port, groups):
        for lane in range(4):
            values = [(groups[g] >> (36 * lane)) & ((1 << 36) - 1) for g in range(4)]
            if 0 in values or len(set(values)) != 4:
                raise AssertionError("%s: port %d lane %d groups of the measured word are not"
                                     " distinct: %s" % (self.name, port, lane, values))

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def configure(self, port, h_active, v_active, palette, objects=(), gamut=0, curve=0,
                  commit=True):
        self.write(address(port, REG_H_ACTIVE), h_active)
        self.write(address(port, REG_V_ACTIVE), v_active)
        if gamut:
            self.write(address(port, REG_GAMUT), gamut)
        if curve:
            self.write(address(port, REG_CURVE), curve)
        for entry, (red, green, blue) in enumerate(palette):
            self.write(address(port, REG_PALETTE + 2 * entry), (red << 16) | green)
            self.write(address(port, REG_PALETTE + 2 * entry + 1), blue)
        for number, obj in enumerate(objects):
            self.write_object(port, number, obj)
        if commit:
            self.write(address(port, REG_CONTROL), 1)

    def write_object(self, port, number, obj, words=range(8)):
        base = REG_OBJECT + 0x10 * number
        values = [obj["kind"] | (obj.get("priority", 0) << 8),
                  (obj["color"][0] << 16) | obj["color"][1], obj["color"][2],
                  sext24(obj["p"][0]), sext24(obj["p"][1]), sext24(obj["p"][2]),
                  sext24(obj["p"][3]),
                  ((obj.get("vy", 0) & 0xFFFF) << 16) | (obj.get("vx", 0) & 0xFFFF)]
        for word in words:
            self.write(address(port, base + word), values[word])

    def load_pattern(self, port, words, mask=0xFFFFFFFF):
        self.stream(port, words, mask)

    def load_curves(self, port, curve_list, mask=0xFFFFFFFF):
        """Curve store words 0 up, two 32-bit words a beat."""
        words = [w for c in curve_list for w in c]
        beats = [words[2 * n] | (words[2 * n + 1] << 32) for n in range(len(words) // 2)]
        self.stream(4 | port, beats, mask)

    # ------------------------------------------------------------------
    # Video
    # ------------------------------------------------------------------

    def frame(self, ports, lines, hblank, h_active):
        """Frame strobe, vertical blanking and LINES line strobes on PORTS."""
        self.strobe(frames=ports)
        self.wait(VBLANK)
        for _ in range(lines):
            self.strobe(lines=ports)
            self.wait(h_active + hblank)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        header = ["# Generated by %s; do not edit." % COMMAND,
                  "# Case %s of the top testbench, expected values from the reference model."
                  % self.name]
        limit = 2 * self.budget + 30000
        commands = [c.replace("LIMIT", str(limit)) for c in self.commands]
        (directory / ("top_%s.cmd" % self.name)).write_text("\n".join(header + commands) + "\n")
        lines = list(header)
        lines.append("# L port strobe frame measure groups, then one word a group")
        for port in range(PORTS):
            for seq, frame, measure, groups in self.expected[port]:
                lines.append("L %d %d %d %d %d" % (port, seq, frame, measure, len(groups)))
                for first in range(0, len(groups), 4):
                    lines.append("  " + " ".join("%036x" % g for g in groups[first:first + 4]))
        (directory / ("top_%s.exp" % self.name)).write_text("\n".join(lines) + "\n")


# ============================================================================
# Content
# ============================================================================

CURVE_PQ = curves.curve_words("pq")
CURVE_HLG = curves.curve_words("hlg")
CURVE_SDR = curves.curve_words("sdr")


def palette_colors(count, offset=0):
    colors = []
    for i in range(count):
        k = i + offset
        colors.append((2000 + (3701 * k) % 60000, 1500 + (7919 * k + 12000) % 61000,
                       1000 + (5807 * k + 30000) % 62000))
    return colors


def random_pattern(rng, rows=64, entries=16):
    words = []
    for _ in range(rows * 4):
        word = 0
        for j in range(16):
            word |= rng.randrange(entries) << (4 * j)
        words.append(word)
    return words


def measured_pattern(rng, rows, entries):
    """Random rows with a first word in which every lane and group differs."""
    words = random_pattern(rng, rows, entries)
    word = 0
    for x in range(16):
        group, lane = divmod(x, 4)
        index = x if entries == 16 else group + 4 * (lane % 2)
        word |= index << (4 * x)
    words[0] = word
    return words


def box(x0, y0, x1, y1, color, priority=0, vx=0, vy=0):
    return {"kind": 1, "p": (x0, y0, x1, y1), "color": color, "priority": priority,
            "vx": vx, "vy": vy}


def circle(cx, cy, radius, color, priority=0, vx=0, vy=0):
    return {"kind": 2, "p": (cx, cy, radius, 0), "color": color, "priority": priority,
            "vx": vx, "vy": vy}


def sweep(nx, ny, c0, c1, color, priority=0, vx=0):
    return {"kind": 3, "p": (nx, ny, c0, c1), "color": color, "priority": priority, "vx": vx}


def test_curve(rng):
    """Curve with every shift, and shift 8 on every third segment."""
    words = []
    for segment in range(32):
        shift = 8 if segment % 3 == 0 else (7 * segment) % 16
        lead = max(segment // 2, 1)
        slope = max(1, min(0xFFFF, (rng.randrange(900, 2200) << shift) >> (lead - 1))) | 1
        words.append(segment_word(rng.randrange(0, 1800), slope, shift))
    return words


def rounding_colors(rng, gamut, count):
    """Colours whose conversion ends just below a rounding step.

    Entry e puts row e mod 3 in the last 1/64 of a step, so that an error
    of one count in a product shows in the code.
    """
    matrix = GAMUT_MATRICES[gamut]
    colors = []
    while len(colors) < count:
        row = len(colors) % 3
        color = tuple(int(2 ** rng.uniform(8, 16)) - 1 for _ in range(3))
        sums = [sum(m * c for m, c in zip(line, color)) + (1 << 13) for line in matrix]
        if sums[row] % (1 << 14) < (1 << 14) - 256:
            continue
        if not 0 < sums[row] >> 14 < 65535:
            continue
        colors.append(color)
    return colors


def odd_box(column, width, top, height, color, priority, fraction, vx, vy):
    """Box whose edges lie an odd number of 1/16 pixel into their columns."""
    return box(16 * column + fraction, 16 * top + 3, 16 * (column + width) + 16 - fraction,
               16 * (top + height) + 13, color, priority, vx=vx, vy=vy)


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    """Four ports on equal timing, several frames with motion."""
    case = Case("workload", 0, 1)
    rng = case.random
    h_active, v_active, hblank = 24, 8, 24
    case.start()
    for port in range(PORTS):
        entries = 16 if port == 0 else 8
        case.load_pattern(port, measured_pattern(rng, 16, entries), mask=0xF7F7F7F7)
        case.load_curves(port, [CURVE_PQ, CURVE_HLG, CURVE_SDR][: 1 + port % 3])
    objects = [
        [box(16 * 40, 16 * 3, 16 * 70 + 5, 16 * 6 + 9, (60000, 20000, 5000), 2, vx=-37, vy=9),
         circle(16 * 20, 16 * 5 + 3, 16 * 4 + 7, (5000, 50000, 30000), 1, vx=21, vy=-5),
         sweep(2 ** 21, 3 * 2 ** 20, 256 * 30, 256 * 36, (30000, 30000, 60000), 3, vx=13)],
        [circle(16 * 60, 16 * 4, 16 * 10, (65535, 65535, 65535), 0, vx=-50, vy=3),
         box(-16 * 5, 16 * 2, 16 * 10, 16 * 7, (0, 40000, 0), 0, vx=28, vy=4),
         box(16 * 30, 16 * 1 + 8, 16 * 35, 16 * 8, (20000, 0, 45000), 5, vx=5, vy=-7)],
        [sweep(-2 ** 21, 2 ** 22 - 1, -256 * 40, -256 * 20, (45000, 45000, 0), 1, vx=-20),
         circle(16 * 80, 16 * 6, 16 * 30, (10000, 10000, 10000), 2, vx=-11, vy=-3),
         box(16 * 12 + 3, 16 * 2 + 11, 16 * 13 + 9, 16 * 7 + 2, (50000, 1000, 1000), 1)],
        [box(16 * 50, 16 * 1, 16 * 96, 16 * 8, (2000, 60000, 60000), 0, vx=-64, vy=0),
         sweep(3 * 2 ** 20, -2 ** 20, 256 * 10, 256 * 12 + 77, (60000, 0, 60000), 0, vx=31),
         circle(16 * 300, 16 * 2, 16 * 255 + 15, (30000, 20000, 10000), 1, vx=-90, vy=17)],
    ]
    for port in range(PORTS):
        entries = 16 if port == 0 else 8
        case.configure(port, h_active, v_active, palette_colors(entries, 3 * port),
                       objects[port], gamut=port % 3, curve=port % 3)
    case.stream_join()
    case.measure = [True] * PORTS
    case.emit("count")
    for _ in range(5):
        case.frame(range(PORTS), v_active, hblank, h_active)
    case.emit("figures")
    return case


def two_ports(case, rng, h_active=16, v_active=6, ports=(0, 1)):
    for port in ports:
        case.load_pattern(port, random_pattern(rng, 16, 8))
    case.load_curves(0, [CURVE_SDR])
    case.load_curves(1, [CURVE_PQ, CURVE_HLG])
    case.load_curves(2, [CURVE_HLG])
    case.load_curves(3, [CURVE_SDR])
    objects = [box(16 * 3, 16 * 1, 16 * 9 + 8, 16 * 4, (50000, 2000, 9000), 1, vx=6, vy=2),
               circle(16 * 40, 16 * 3, 16 * 6, (1000, 60000, 9000), 0, vx=-9, vy=1)]
    for port in ports:
        case.configure(port, h_active, v_active, palette_colors(8, port), objects)
    case.stream_join()


def case_collide():
    """Strobes, ring accesses and stream writes that meet a load or a line."""
    case = Case("collide", 3100, 2)
    rng = case.random
    h_active, v_active, hblank = 16, 6, 60
    case.start()
    two_ports(case, rng, h_active, v_active, ports=(0, 1, 2))

    # Full loads; a line strobe and a frame strobe during them; a ring write
    # of a palette entry and of COMMIT that arrive during or after the load.
    new_color = 0xABCD1234
    case.write(address(0, REG_PALETTE + 4), new_color, flags=NONBLOCK, apply=False,
               limit=RING_LIMIT_LOAD)
    case.write(address(0, REG_CONTROL), 1, flags=NONBLOCK, apply=False, limit=RING_LIMIT_LOAD)
    case.strobe(frames=(0, 1, 2), expect={0: "full", 1: "full", 2: "full"})
    case.read(address(2, REG_CONTROL), flags=NONBLOCK, limit=RING_LIMIT_LOAD)
    case.wait(3)
    case.strobe(lines=(0,), expect={0: "lost"})
    case.wait(2)
    case.strobe(frames=(1,), expect={1: "late"})
    case.model.write(address(0, REG_PALETTE + 4), new_color)
    case.model.write(address(0, REG_CONTROL), 1)
    case.ring_join()
    case.read(address(0, REG_CONTROL))
    case.read(address(0, REG_STATUS))
    case.read(address(1, REG_STATUS))
    case.read(address(2, REG_STATUS))
    case.wait(VBLANK)
    for _ in range(v_active + 1):
        case.strobe(lines=(0, 1, 2))
        case.wait(h_active + hblank)
    case.write(address(0, REG_STATUS), 1)
    case.write(address(1, REG_STATUS), 3)
    case.read(address(0, REG_STATUS))
    case.read(address(1, REG_STATUS))

    # Strobes during active lines, a stream packet for the busy pattern
    # memory of port 0 and one for idle port 2 at full rate (review R2).
    case.strobe(frames=(0, 1, 2), expect={0: "full", 1: "motion", 2: "motion"})
    case.wait(VBLANK)
    new_rows = random_pattern(rng, 4, 16)
    for number in range(v_active):
        case.strobe(lines=(0, 1), expect={0: "line", 1: "line"})
        if number == 0:
            case.wait(2)
            case.stream(0, new_rows, apply=False)
            case.stream(2, case.model.pattern[2][:8])
            case.emit("sbegin")
            case.wait(h_active - 2)
            case.emit("scheck 0 2")
            case.model.stream_packet(0, new_rows)
            case.wait(hblank)
        elif number == 2:
            case.wait(2 + h_active // 2)
            case.strobe(lines=(0,), frames=(1,), expect={0: "ignored", 1: "ignored"})
            case.wait(h_active // 2 - 1 + hblank)
        elif number == 3:
            case.wait(2)
            case.stream(2, [w for w in case.model.pattern[2][:40]])
            case.emit("sbegin")
            case.wait(h_active)
            case.emit("scheck %d 40" % (h_active - 4))
            case.wait(hblank)
        else:
            case.wait(h_active + hblank)
    case.stream_join()
    case.read(address(0, REG_STATUS))
    case.read(address(1, REG_STATUS))
    case.write(address(0, REG_STATUS), 3)
    case.write(address(1, REG_STATUS), 3)

    # A curve store write during the load of its port, behind back-pressure:
    # curve 0, which the load reads, is rewritten with its own words and
    # curve 1 gets new ones.
    case.write(address(1, REG_CONTROL), 1)
    curve_new = [CURVE_SDR[(j + 3) % 32] for j in range(32)]
    case.strobe(frames=(1,), expect={1: "full"})
    case.load_curves(1, [CURVE_PQ, curve_new], mask=0x55555555)
    case.stream_join()

    # Beats past the end of a pattern memory and of a curve store
    extra = [0x9999999999999999, 0x8888888888888888, 0x7777777777777777]
    case.stream(2, case.model.pattern[2][:16] + [0] * 240 + extra)
    curve_beats = [CURVE_HLG[2 * n] | (CURVE_HLG[2 * n + 1] << 32) for n in range(16)]
    case.stream(6, curve_beats + [0x1234567812345678] * 115)
    case.stream_join()
    case.wait(VBLANK)
    for number in range(v_active):
        case.strobe(lines=(1,), expect={1: "line"})
        case.wait(h_active + hblank)

    # Frame blanking shorter than a full load: the first line is lost
    case.write(address(1, REG_CURVE), 1)
    case.write(address(1, REG_CONTROL), 1)
    case.write(address(2, REG_CONTROL), 1)
    case.strobe(frames=(1, 2), expect={1: "full", 2: "full"})
    case.wait(4)
    case.strobe(lines=(1, 2), expect={1: "lost", 2: "lost"})
    case.wait(60)
    case.wait(FULL_LOAD_MAX)
    for number in range(v_active - 1):
        case.strobe(lines=(1, 2), expect={1: "line", 2: "line"})
        case.wait(h_active + hblank)
    case.read(address(1, REG_STATUS))
    case.read(address(2, REG_STATUS))

    # Motion load: a line strobe inside it is lost as well
    case.strobe(frames=(1,), expect={1: "motion"})
    case.wait(2)
    case.strobe(lines=(1,), expect={1: "lost"})
    case.wait(MOTION_LOAD_MAX + 4)
    for number in range(v_active - 1):
        case.strobe(lines=(1,), expect={1: "line"})
        case.wait(h_active + hblank)
    case.read(address(1, REG_STATUS))
    return case


def case_ring():
    """Packets of the wrong length, for other nodes, and while busy."""
    case = Case("ring", 5700, 3)
    case.start()

    # Registers that do not exist, and field masks
    for addr in (0x0400, 0x3FF, 0x0006, 0x0130, 0x0248, 0x0070, 0xFFFF, 0x000F):
        case.read(addr)
        case.write(addr, 0x5A5A5A5A)
    for offset in (REG_H_ACTIVE, REG_V_ACTIVE, REG_GAMUT, REG_CURVE, REG_PALETTE + 1,
                   REG_PALETTE + 30, REG_OBJECT, REG_OBJECT + 0x22, REG_OBJECT + 0x17,
                   REG_OBJECT + 0x15):
        case.write(address(3, offset), 0xFFFFFFFF)
        case.read(address(3, offset))
    case.write(address(2, REG_CONTROL), 0xFFFFFFFC)
    case.read(address(2, REG_CONTROL))
    case.write(address(2, REG_STATUS), 0xFFFFFFFF)
    case.read(address(2, REG_STATUS))
    case.write(address(2, REG_CONTROL), 1)
    case.read(address(2, REG_CONTROL))
    case.write(address(2, REG_CONTROL), 0)
    case.read(address(2, REG_CONTROL))

    # Truncated and long packets are dropped
    request = case.packet(1, address(1, REG_PALETTE), 0x11112222)
    case.ring_raw(request[:5], [])
    case.ring_raw(request[:7], [])
    case.ring_raw(request + [0x00], [])
    case.ring_raw(request + [0x00] * 4, [])
    case.ring_raw(request[:1], [])
    case.read(address(1, REG_PALETTE))

    # Other nodes and operations are forwarded unchanged
    for header in (0x42, 0x80, 0xC1, 0x01, 0x7F, 0xFF):
        foreign = [header, 0x12, 0x34, 0x56, 0x78, 0x9A, 0xBC, 0xDE]
        case.ring_raw(foreign, foreign)
    case.read(address(1, REG_PALETTE))

    # A packet that starts while the node is busy is dropped whole
    first = case.packet(2, address(3, REG_H_ACTIVE), 0)
    value, status = case.model.read(address(3, REG_H_ACTIVE))
    for gap in (1, 3, 8):
        second = case.packet(1, address(3, REG_H_ACTIVE), 0x00000005)
        case.ring_raw(first, case.packet(3, address(3, REG_H_ACTIVE), value, status),
                      flags=BUSY_PAIR, second=second, gap=gap)
        case.read(address(3, REG_H_ACTIVE))
    foreign = [0x43, 1, 2, 3, 4, 5, 6, 7]
    case.ring_raw(foreign, foreign, flags=BUSY_PAIR, second=case.packet(1, 0x0302, 9), gap=1)
    case.read(address(3, REG_H_ACTIVE))
    return case


def case_pixrst():
    """Pixel resets in mid-traffic and the stream's recovery."""
    case = Case("pixrst", 1300, 4)
    rng = case.random
    h_active, v_active, hblank = 16, 6, 30
    case.start()
    two_ports(case, rng, h_active, v_active, ports=(0, 1, 2))
    old_rows = list(case.model.pattern[2][:64])

    # Video on ports 0 and 1, a stream packet for port 2 and a ring write in
    # flight when the reset comes. The packet repeats the memory's words up
    # to beat 64, so the beats before the reset change nothing that is shown.
    case.strobe(frames=(0, 1))
    case.wait(VBLANK)
    case.strobe(lines=(0, 1))
    case.wait(h_active + hblank)
    case.strobe(lines=(0, 1))
    poison = [0xEEEE0000EEEE0000 + n for n in range(192)]
    case.stream(2, old_rows + poison, apply=False)
    case.write(address(1, REG_PALETTE + 6), 0x0BAD0BAD, flags=NONBLOCK | NOT_READY_OK,
               apply=False)
    case.wait(100)
    case.strobe(lines=(0, 1))
    case.wait(5)
    case.pixel_reset(8)
    case.model.stream_packet(2, poison)
    fresh = random_pattern(rng, 2, 16)
    case.stream(2, fresh)
    case.ring_join()
    case.wait(4)
    case.read(address(1, REG_PALETTE + 6), flags=AFTER_HIT | ALT_DATA, value=0x0BAD0BAD, alt=0)
    case.read(address(0, REG_H_ACTIVE))
    case.stream_join()

    # Registers and tables are clear; the memories kept their words
    case.strobe(frames=(0, 2))
    case.wait(VBLANK)
    case.strobe(lines=(0, 2))
    case.wait(h_active + hblank)
    case.configure(2, h_active, v_active, palette_colors(16, 5))
    case.configure(0, h_active, v_active, palette_colors(8, 0))
    case.write(address(1, REG_PALETTE + 6), 0x0BAD0BAD)
    case.read(address(1, REG_PALETTE + 6))
    for _ in range(2):
        case.frame((0, 2), v_active, hblank, h_active)

    # Reset during a full load and during a line, each followed by an
    # access in the first cycle allowed
    case.write(address(0, REG_CONTROL), 1)
    case.strobe(frames=(0, 2))
    case.wait(20)
    case.pixel_reset(8)
    case.flush()
    case.read(address(0, REG_CONTROL))
    case.stream_join()
    case.configure(0, h_active, v_active, palette_colors(8, 1))
    case.frame((0,), 2, hblank, h_active)
    case.strobe(lines=(0,))
    case.wait(3)
    case.pixel_reset(8)
    case.flush()
    case.stream(0, case.model.pattern[0][:8])
    case.stream_join()
    case.configure(0, h_active, v_active, palette_colors(8, 2))
    case.frame((0,), v_active, hblank, h_active)
    return case


def sweep_offsets(dense_from, dense_to, dense_step, coarse_step, end):
    offsets = list(range(0, dense_from, coarse_step))
    offsets += list(range(dense_from, dense_to, dense_step))
    offsets += list(range(dense_to, end, coarse_step))
    return offsets


def case_cdc(kind):
    """Pixel reset in each cycle of a ring access (review R1)."""
    phase = 2500 if kind == "write" else 8300
    case = Case("cdc_" + kind, phase, 5 if kind == "write" else 6)
    case.start()
    target = address(2, REG_PALETTE + 8)
    for number, offset in enumerate(sweep_offsets(60, 170, 1, 5, 260)):
        value = 0x01000000 * (number % 200 + 1) + 0x5A5A + number
        if kind == "write":
            case.write(target, value, flags=NONBLOCK | NOT_READY_OK, apply=False)
        else:
            case.write(target, value)
            case.read(target, flags=NONBLOCK | NOT_READY_OK | ALT_DATA, alt=0)
        case.wait(offset)
        case.pixel_reset(8)
        case.flush()
        case.ring_join()
        case.wait(4)
        if kind == "write":
            case.read(target, flags=AFTER_HIT | ALT_DATA, value=value, alt=0)
        else:
            case.read(target)
    case.stream_join()
    return case


def case_ringrst():
    """Ring resets in each cycle of an access, with video running."""
    case = Case("ringrst", 7700, 7)
    rng = case.random
    h_active, v_active, hblank = 16, 4, 20
    case.start()
    two_ports(case, rng, h_active, v_active, ports=(0,))
    target = address(3, REG_PALETTE + 10)
    previous = 0
    case.strobe(frames=(0,))
    case.wait(VBLANK)
    lines = 0
    for number, offset in enumerate(range(0, 270, 5)):
        if lines == v_active:
            case.strobe(frames=(0,))
            case.wait(VBLANK)
            lines = 0
        case.strobe(lines=(0,), expect={0: "line"})
        lines += 1
        value = 0x00C0FFEE + 0x10000 * number
        if number % 3 == 2:
            case.stream(0, case.model.pattern[0][:24])
        case.write(target, value, flags=NONBLOCK | OPTIONAL, apply=False)
        case.wait(offset)
        case.ring_reset(4)
        case.ring_join()
        case.read(target, flags=ALT_DATA, value=value, alt=previous)
        case.model.write(target, value)
        case.write(target, value)
        previous = value
    case.stream_join()
    return case


def case_bothrst():
    """Both resets at their minimum lengths, together, across an access."""
    case = Case("bothrst", 4400, 8)
    rng = case.random
    h_active, v_active, hblank = 16, 4, 20
    case.start()
    target = address(0, REG_PALETTE + 2)
    for number, offset in enumerate(range(0, 260, 7)):
        value = 0x0F0F0000 + number
        case.write(target, value, flags=NONBLOCK | NOT_READY_OK | OPTIONAL, apply=False)
        case.stream(3, [0x3333333333333333] * 40, apply=False)
        case.wait(offset)
        if number % 2:
            case.both_reset(8, 4)
        else:
            case.pixel_reset(8)
            case.ring_reset(4)
        case.flush(3, 0x3333333333333333)
        case.ring_join()
        case.wait(4)
        case.read(target, flags=ALT_DATA, value=value, alt=0)
        case.model.write(target, 0)
        case.write(target, 0)

    # The block works after it
    two_ports(case, rng, h_active, v_active, ports=(0, 1))
    case.frame((0, 1), v_active, hblank, h_active)
    case.both_reset(8, 4)
    case.flush()
    case.read(address(0, REG_H_ACTIVE))
    case.stream_join()
    return case


def case_edges():
    """Objects leaving by the left and top edges, and an uncommitted set."""
    case = Case("edges", 6100, 9)
    rng = case.random
    h_active, v_active, hblank = 20, 10, 20
    case.start()
    case.load_pattern(0, random_pattern(rng, 16, 4))
    case.load_curves(0, [CURVE_PQ, CURVE_SDR])
    objects = [box(16 * 6, 16 * 3, 16 * 14 + 5, 16 * 7 + 3, (65000, 1000, 1000), 0,
                   vx=-40, vy=-9),
               circle(16 * 20, 16 * 2, 16 * 6 + 4, (1000, 65000, 1000), 1, vx=-30, vy=-21),
               sweep(-2 ** 21, -2 ** 21, -256 * 8, 256 * 4, (1000, 1000, 65000), 2, vx=-60)]
    case.configure(0, h_active, v_active, palette_colors(4, 7), objects, curve=1)
    case.stream_join()
    for _ in range(6):
        case.frame((0,), v_active, hblank, h_active)

    # A new set, half written and not committed: the tiles keep the old one
    moved = [box(16 * 2, 16 * 1, 16 * 8, 16 * 9, (30000, 30000, 0), 2),
             circle(16 * 50, 16 * 5, 16 * 3, (0, 30000, 30000), 0),
             box(-16 * 3, -16 * 2, 16 * 4, 16 * 3, (30000, 0, 30000), 1)]
    case.write_object(0, 0, moved[0], words=range(0, 5))
    case.write_object(0, 1, moved[1], words=(3,))
    for _ in range(2):
        case.frame((0,), v_active, hblank, h_active)
    case.read(address(0, REG_OBJECT + 0x13))
    case.read(address(0, REG_OBJECT + 0x23))
    for number, obj in enumerate(moved):
        case.write_object(0, number, obj)
    case.write(address(0, REG_CONTROL), 1)
    for _ in range(3):
        case.frame((0,), v_active, hblank, h_active)
    case.read(address(0, REG_OBJECT + 0x03))
    return case


def case_raster():
    """Ports on different timings, lines back to back, and long strobes."""
    case = Case("raster", 9200, 10)
    rng = case.random
    h_active = [32, 8, 20, 13]
    v_active = [12, 4, 7, 5]
    pitch = [34, 48, 33, 20]
    offset = [0, 5, 11, 2]
    case.start()
    for port in range(PORTS):
        case.load_pattern(port, random_pattern(rng, 16, 16), mask=0xFFFF00FF)
        case.load_curves(port, [CURVE_HLG, CURVE_PQ])
    for port in range(PORTS):
        objects = [circle(16 * (20 + 7 * port), 16 * 4, 16 * 5 + 9, (60000, 50000, 1000),
                          vx=-23 + 9 * port, vy=5),
                   box(16 * 3 + 5, 16 * 1 + 2, 16 * 60 + 11, 16 * 2 + 13, (1000, 9000, 64000),
                       1, vx=17, vy=3)]
        case.configure(port, h_active[port], v_active[port], palette_colors(16, port), objects,
                       gamut=(port + 1) % 3, curve=port % 2)
    case.stream_join()

    # One line right after another: the next strobe comes in the first
    # cycle after the last read of the line before it.
    start = case.time + 10
    events = []
    for port in range(PORTS):
        begin = start + offset[port]
        for _ in range(3):
            events.append((begin, port, "frame"))
            first = begin + VBLANK
            for line in range(v_active[port] + 1):
                expect = "line" if line < v_active[port] else "none"
                events.append((first + line * pitch[port], port, expect))
            begin = first + (v_active[port] + 1) * pitch[port] + 40
    events.sort()
    position = 0
    while position < len(events):
        edge = events[position][0]
        frames, lines, expect = [], [], {}
        while position < len(events) and events[position][0] == edge:
            _, port, kind = events[position]
            if kind == "frame":
                frames.append(port)
            else:
                lines.append(port)
                expect[port] = kind
            position += 1
        case.wait(edge - case.time)
        case.strobe(frames=frames, lines=lines, expect=expect)

    # Strobes of three cycles act once
    case.wait(100)
    case.strobe(frames=(1,), width=3, expect={1: "motion"})
    case.wait(VBLANK)
    for _ in range(v_active[1]):
        case.strobe(lines=(1,), width=3, expect={1: "line"})
        case.wait(h_active[1] + 30)
    return case


def case_geometry():
    """Tall frames of odd-edged boxes, rounding colours and a test curve."""
    case = Case("geometry", 3700, 11)
    rng = case.random
    h_active, v_active, hblank = 10, 40, 14
    gamuts = [0, 1, 0, 1]
    case.start()
    curve = test_curve(rng)
    for port in range(PORTS):
        case.load_pattern(port, random_pattern(rng, 40, 16))
        case.load_curves(port, [CURVE_SDR, curve])

    # Boxes in every slot, moving by 1 1/8 pixel a frame, so that their
    # edges pass through every lane with odd overlaps
    blues = [(3000, 9000, 52000), (2500, 6000, 61000), (7000, 2000, 45000)]
    for port in range(PORTS):
        objects = []
        for slot in range(3):
            column = 2 + 4 * slot + port
            objects.append(odd_box(column, 4 + slot, 2 + 12 * slot, 9, blues[slot], slot,
                                   1 + 2 * ((port + slot) % 7), 18, 5 - 2 * slot))
        palette = rounding_colors(rng, gamuts[port], 16)
        case.configure(port, h_active, v_active, palette, objects, gamut=gamuts[port],
                       curve=1)
    case.stream_join()
    for _ in range(4):
        case.frame(range(PORTS), v_active, hblank, h_active)

    # Every kind in every slot position, with the standard curve
    kinds = [circle(16 * 14 + 5, 16 * 20 + 3, 16 * 9 + 7, (20000, 30000, 40000)),
             sweep(3 * 2 ** 19, 2 ** 20, 256 * 14, 256 * 19 + 31, (50000, 9000, 30000)),
             odd_box(3, 20, 26, 10, (40000, 60000, 9000), 0, 5, -9, -7)]
    for port in range(PORTS):
        for slot in range(3):
            obj = dict(kinds[(slot + port) % 3])
            obj["priority"] = slot
            case.write_object(port, slot, obj)
        case.write(address(port, REG_CURVE), port % 2)
        case.write(address(port, REG_CONTROL), 1)
    for _ in range(2):
        case.frame(range(PORTS), v_active, hblank, h_active)
    return case


def case_loads():
    """Strobes during loads on every port, and tables cleared by a reset."""
    case = Case("loads", 6600, 12)
    rng = case.random
    h_active, v_active, hblank = 8, 4, 12
    case.start()
    for port in range(PORTS):
        case.load_pattern(port, random_pattern(rng, 4, 8))
        case.load_curves(port, [CURVE_HLG])
    for port in range(PORTS):
        objects = [box(16 * (2 + port), 16 * 1 + 5, 16 * (20 + port) + 9, 16 * 3 + 2,
                       (50000, 3000, 40000), 0, vx=37, vy=11),
                   circle(16 * (12 - port), 16 * 2, 16 * 5 + 3, (4000, 45000, 20000), 1,
                          vx=-29, vy=6)]
        case.configure(port, h_active, v_active, palette_colors(8, 5 + port), objects,
                       gamut=2)
    everyone = tuple(range(PORTS))

    # Full load, then a line strobe and a frame strobe inside it
    case.strobe(frames=everyone, expect={p: "full" for p in everyone})
    case.wait(2)
    case.strobe(lines=everyone, expect={p: "lost" for p in everyone})
    case.wait(3)
    case.strobe(frames=everyone, expect={p: "late" for p in everyone})
    case.wait(FULL_LOAD_MAX)
    for _ in range(v_active):
        case.strobe(lines=everyone, expect={p: "line" for p in everyone})
        case.wait(h_active + hblank)

    # The same inside a motion load
    for _ in range(2):
        case.strobe(frames=everyone, expect={p: "motion" for p in everyone})
        case.wait(4)
        case.strobe(frames=everyone, expect={p: "late" for p in everyone})
        case.wait(1)
        case.strobe(lines=everyone, expect={p: "lost" for p in everyone})
        case.wait(MOTION_LOAD_MAX)
        for _ in range(v_active - 1):
            case.strobe(lines=everyone, expect={p: "line" for p in everyone})
            case.wait(h_active + hblank)
    for port in everyone:
        case.read(address(port, REG_STATUS))

    # After a pixel reset a frame without COMMIT shows the cleared tables
    case.pixel_reset(8)
    case.flush()
    for port in everyone:
        case.write(address(port, REG_H_ACTIVE), h_active)
        case.write(address(port, REG_V_ACTIVE), v_active)
    case.stream_join()
    case.frame(everyone, v_active, hblank, h_active)
    return case


HOLD_LEAD = 85           # cycles from a ring write to the frame strobe that it follows


def window(model, port, h_active, v_active, tables=None):
    """Pixels of the active window of PORT, from TABLES or the port's own."""
    tables = tables or model.tables[port]
    return [tile_pixel(tables, x, y, model.pattern_index(port, x, y))
            for y in range(v_active) for x in range(4 * h_active)]


def nudged(tables, slot, kind, axis):
    """TABLES with one object moved by the least step of its motion."""
    result = tables.copy()
    params = result.slots[slot].params
    if kind == KIND_SWEEP:
        fields, step = (2, 3), 16
    elif kind == KIND_BOX:
        fields, step = ((0, 2), (1, 3))[axis], 1
    else:
        fields, step = ((0,), (1,))[axis], 1
    for index in fields:
        params[index] = (params[index] + step) & 0xFFFFFF
    return result


def hold_frame(case, ports, h_active, v_active, hblank, watch=None):
    """A frame on PORTS in which HOLD shows on every port of WATCH.

    Each watched port's pixels must differ from those that the other value
    of HOLD would give, and from those of any object moved by one step of
    motion. A full load is compared with a held motion load when HOLD is
    set, and only by the step of motion when it is not.
    """
    watch = ports if watch is None else watch
    others = {}
    for port in watch:
        control = case.model.register(port, REG_CONTROL)
        if control == 1:
            continue
        other = copy.deepcopy(case.model)
        other.registers[port][REG_CONTROL] = 2 if control & 1 else control ^ 2
        other.frame_load(port)
        others[port] = other
    case.frame(ports, v_active, hblank, h_active)
    for port in watch:
        shown = window(case.model, port, h_active, v_active)
        if port in others and shown == window(others[port], port, h_active, v_active):
            raise AssertionError("%s: HOLD does not show on port %d at %d"
                                 % (case.name, port, case.time))
        tables = case.model.tables[port]
        for slot, entry in enumerate(tables.slots):
            axes = (0,) if entry.kind == KIND_SWEEP else (0, 1)
            for axis in axes if entry.kind else ():
                moved = window(case.model, port, h_active, v_active,
                               nudged(tables, slot, entry.kind, axis))
                if moved == shown:
                    raise AssertionError("%s: port %d slot %d axis %d: a step of motion does"
                                         " not show at %d" % (case.name, port, slot, axis,
                                                              case.time))


def hold_objects(port):
    """Box, circle and sweep at odd sub-pixel positions, all moving."""
    shift = 16 * 3 * port
    return [box(16 * 6 + 5 + shift, 16 * 1 + 3, 16 * 15 + 11 + shift, 16 * 4 + 9,
                (60000, 4000, 9000), 2 - port % 3, vx=21 - 4 * port, vy=5),
            circle(16 * 30 + 7 - shift, 16 * 5 + 2, 16 * 2 + 9, (3000, 62000, 20000),
                   (port + 1) % 3, vx=-19, vy=-3 + 2 * port),
            sweep(4 * 2 ** 22 // 5, 3 * 2 ** 22 // 5, 256 * (20 + 4 * port) + 37,
                  256 * (24 + 4 * port) + 101, (20000, 30000, 64000), 1, vx=11 - 3 * port)]


def hold_velocity(case, port, number, vx, vy):
    case.write(address(port, REG_OBJECT + 0x10 * number + 7),
               ((vy & 0xFFFF) << 16) | (vx & 0xFFFF))


def case_hold():
    """CONTROL[1] HOLD: held and released motion, with COMMIT and resets."""
    case = Case("hold", 5100, 13)
    rng = case.random
    h_active, v_active, hblank = 12, 8, 20
    movers = (0, 1, 2)
    control = [address(port, REG_CONTROL) for port in range(PORTS)]
    case.start()

    # Read back: HOLD is bit 1, every other bit but COMMIT reads 0
    for data in (0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFC):
        case.write(control[3], data)
        case.read(control[3])

    for port in movers:
        case.load_pattern(port, random_pattern(rng, 8, 2))
        case.load_curves(port, [[CURVE_SDR, CURVE_HLG, CURVE_PQ][port]])
    for port in movers:
        case.configure(port, h_active, v_active, palette_colors(2, 2 * port), hold_objects(port))
    case.stream_join()

    # Held frames on some ports while the others move
    for _ in range(3):
        hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[0], 0x2)
    case.read(control[0])
    hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[1], 0x2)
    for _ in range(2):
        hold_frame(case, movers, h_active, v_active, hblank)

    # New velocities and positions while held: the positions stay until
    # HOLD is cleared, and motion then goes on from them
    hold_velocity(case, 0, 0, -23, -6)
    hold_velocity(case, 0, 1, 17, 4)
    case.write(address(0, REG_OBJECT + 3), 16 * 40)
    hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[0], 0x0)
    case.read(control[0])
    hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[1], 0x0)
    hold_frame(case, movers, h_active, v_active, hblank)

    # COMMIT and HOLD in one write on port 0, COMMIT and then HOLD on
    # port 1, HOLD and then COMMIT on port 2
    case.write_object(0, 0, box(16 * 9 + 7, 16 * 2 + 13, 16 * 20 + 3, 16 * 6 + 1,
                                (50000, 50000, 2000), 2, vx=13, vy=-4), words=range(3, 8))
    case.write(control[0], 0x3)
    case.write(control[1], 0x1)
    case.write(control[1], 0x2)
    case.write(control[2], 0x2)
    case.write(control[2], 0x1)
    for port in movers:
        case.read(control[port])
    hold_frame(case, movers, h_active, v_active, hblank)
    for port in movers:
        case.read(control[port])
    for _ in range(2):
        hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[0], 0x1)
    case.write(control[1], 0x0)
    for _ in range(2):
        hold_frame(case, movers, h_active, v_active, hblank)

    # HOLD written after a frame strobe waits for the load, and the value
    # at the strobe counts for it. Sent HOLD_LEAD cycles ahead of the
    # strobe, right after a read, the write reaches the registers about 17
    # cycles into the motion load of 34.
    for data in (0x2, 0x0):
        case.read(control[0])
        case.write(control[0], data, flags=NONBLOCK, apply=False, limit=RING_LIMIT_LOAD)
        case.wait(HOLD_LEAD)
        hold_frame(case, movers, h_active, v_active, hblank, watch=(0,))
        case.model.write(control[0], data)
        case.ring_join()
        case.read(control[0])
        hold_frame(case, movers, h_active, v_active, hblank)

    # The same during a full load, which the write reaches about 100 cycles
    # into its 113
    case.write(control[1], 0x1)
    case.write(control[1], 0x2, flags=NONBLOCK, apply=False, limit=RING_LIMIT_LOAD)
    hold_frame(case, movers, h_active, v_active, hblank)
    case.model.write(control[1], 0x2)
    case.ring_join()
    hold_frame(case, movers, h_active, v_active, hblank)

    # A ring reset keeps HOLD
    case.ring_reset(4)
    case.ring_join()
    case.read(control[1])
    case.read(control[2])
    hold_frame(case, movers, h_active, v_active, hblank)
    case.write(control[1], 0x0)
    hold_frame(case, movers, h_active, v_active, hblank)

    # A pixel reset clears it
    case.write(control[0], 0x2)
    case.write(control[2], 0x2)
    hold_frame(case, movers, h_active, v_active, hblank)
    case.pixel_reset(8)
    case.flush()
    case.stream_join()
    for port in movers:
        case.read(control[port])
    case.configure(0, h_active, v_active, palette_colors(1, 5), hold_objects(0)[:1])
    for _ in range(3):
        hold_frame(case, (0,), h_active, v_active, hblank)
    return case


# ============================================================================
# Circles under one pixel
# ============================================================================

WHITE = (65535, 65535, 65535)


def unpack_pixel(word):
    return (word >> 24) & 0xFFF, (word >> 12) & 0xFFF, word & 0xFFF


def pattern_code(words, palette, curve, x, y):
    """Code of pixel (x, y) with no object, from the words streamed to a port.

    GAMUT 2 leaves the palette as written, so the code is the curve's of the
    palette colour that the pattern selects.
    """
    index = (words[(y % 64) * 4 + (x % 64) // 16] >> (4 * (x % 16))) & 0xF
    return tuple(curve_code(curve, channel) for channel in palette[index])


def circle_lines(case, ports, count, hblank, shown):
    """COUNT line strobes on PORTS; SHOWN[port] gets (y, groups) of each line."""
    h_active = case.model.register(ports[0], REG_H_ACTIVE)
    for _ in range(count):
        rows = {port: case.line_count[port] for port in ports}
        case.strobe(lines=ports, expect={port: "line" for port in ports})
        for port in ports:
            shown[port].append((rows[port], case.expected[port][-1][3]))
        case.wait(h_active + hblank)


def check_circle_frame(case, port, lines, circles, background, boxes=()):
    """Pixels of a frame that no circle may touch show the background.

    CIRCLES holds (cx, cy, r) in 1/16 pixel. A pixel whose centre lies more
    than one pixel outside every circle must equal BACKGROUND(x, y), so with
    every radius 0 each pixel must. The pixel that holds the centre of a
    circle of radius 1 or more must differ from it. BOXES holds opaque boxes
    as ((x0, y0, x1, y1), pixel) in slot order. Such a pixel that a box
    covers whole must equal the box's pixel instead, and one that a box
    covers in part is not checked.
    """
    shown = {}
    for y, groups in lines:
        for group, word in enumerate(groups):
            for lane in range(4):
                shown[(4 * group + lane, y)] = unpack_pixel(word >> (36 * lane))
    for (x, y), pixel in shown.items():
        near = [radius for centre_x, centre_y, radius in circles
                if radius and (16 * x + 8 - centre_x) ** 2 + (16 * y + 8 - centre_y) ** 2
                <= (radius + 16) ** 2]
        if near:
            continue
        wanted = background(x, y)
        for (x0, y0, x1, y1), inside in boxes:
            if x0 <= 16 * x and 16 * x + 16 <= x1 and y0 <= 16 * y and 16 * y + 16 <= y1:
                wanted = inside
            elif x0 < 16 * x + 16 and 16 * x < x1 and y0 < 16 * y + 16 and 16 * y < y1:
                wanted = None
        if wanted is not None and pixel != wanted:
            raise AssertionError("%s: port %d pixel (%d, %d) is %s, not %s, at %d"
                                 % (case.name, port, x, y, pixel, wanted, case.time))
    for centre_x, centre_y, radius in circles:
        where = (centre_x >> 4, centre_y >> 4)
        if radius and where in shown and shown[where] == background(*where):
            raise AssertionError("%s: port %d circle of r = %d at (%d, %d)/16 does not show"
                                 % (case.name, port, radius, centre_x, centre_y))


def case_circles():
    """Circles of radius 0 to 40 sixteenths, the reported frame first.

    The case ends with motion loads under a top circle of radius 0 and 8.
    """
    case = Case("circles", 8800, 14)
    rng = case.random
    ports = (0, 2)
    h_active, v_active, hblank = 8, 10, 8
    case.start()

    # Port 0 as reported: one index, black, GAMUT 2; port 2 on four colours
    patterns = {0: [0] * 256, 2: random_pattern(rng, 16, 4) + [0] * 192}
    palettes = {0: [(0, 0, 0)], 2: palette_colors(4, 9)}
    curve_sets = {0: [CURVE_SDR], 2: [CURVE_HLG]}
    for port in ports:
        case.load_pattern(port, patterns[port])
        case.load_curves(port, curve_sets[port])

    def background(port):
        return lambda x, y: pattern_code(patterns[port], palettes[port],
                                         curve_sets[port][0], x, y)

    circles = {0: [circle(1600, 1600, 0, WHITE)],
               2: [circle(16 * 5 + 5, 16 * 3 + 2, 0, WHITE),
                   circle(16 * 15 + 8, 16 * 6 + 7, 0, (60000, 20000, 5000)),
                   circle(16 * 25 + 11, 16 * 5 + 1, 0, (2000, 40000, 65535))]}
    for port in ports:
        case.write(address(port, REG_GAMUT), 2)
        for entry, (red, green, blue) in enumerate(palettes[port]):
            case.write(address(port, REG_PALETTE + 2 * entry), (red << 16) | green)
            case.write(address(port, REG_PALETTE + 2 * entry + 1), blue)
        for number, obj in enumerate(circles[port]):
            case.write_object(port, number, obj, words=range(6))
    case.write(address(0, REG_V_ACTIVE), 501)
    case.write(address(2, REG_H_ACTIVE), h_active)
    case.write(address(2, REG_V_ACTIVE), v_active)
    for port in ports:
        case.write(address(port, REG_CONTROL), 1)
    case.stream_join()

    def shapes(port):
        return [(obj["p"][0], obj["p"][1], obj["p"][2]) for obj in circles[port]]

    # The reported frame: a white circle of radius 0 at (100, 100) must
    # leave pixel (500, 500) black. Short lines up to line 500 keep it brief.
    case.strobe(frames=(0,), expect={0: "full"})
    case.wait(VBLANK)
    shown = {0: []}
    for first, last, groups in ((0, 90, 1), (90, 111, 32), (111, 500, 1), (500, 501, 126)):
        case.write(address(0, REG_H_ACTIVE), groups)
        circle_lines(case, (0,), last - first, 1, shown)
    check_circle_frame(case, 0, shown[0], shapes(0), background(0))
    if shown[0][-1][0] != 500 or len(shown[0][-1][1]) != 126:
        raise AssertionError("%s: the reported frame does not reach (500, 500)" % case.name)

    # Every circle of radius 0 on both ports
    circles[0] = [circle(16 * 6 + 8, 16 * 4 + 8, 0, WHITE),
                  circle(16 * 16 + 3, 16 * 5 + 13, 0, (20000, 65535, 9000)),
                  circle(16 * 26, 16 * 3, 0, (65535, 30000, 0))]
    case.write(address(0, REG_H_ACTIVE), h_active)
    case.write(address(0, REG_V_ACTIVE), v_active)
    case.write_object(0, 0, circles[0][0], words=(3, 4))
    for number in (1, 2):
        case.write_object(0, number, circles[0][number], words=range(6))
    case.write(address(0, REG_CONTROL), 1)

    # Then radius 0 upward on object 0 of port 0, in another order on port
    # 2, and back to 0 over a radius that the tiles keep
    fixed = {0: {1: 15, 2: 16}, 2: {1: 9, 2: 40}}
    radii = {0: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 40, 0],
             2: [0, 5, 2, 8, 0, 7, 1, 4, 6, 16, 9, 15, 40, 3]}
    velocities = {0: (21, -13), 2: (-7, 5)}
    for frame in range(len(radii[0]) + 2):
        if 0 < frame < len(radii[0]):
            for port in ports:
                if frame == 1:
                    for number, radius in fixed[port].items():
                        circles[port][number]["p"] = circles[port][number]["p"][:2] + (radius, 0)
                        case.write_object(port, number, circles[port][number], words=(5,))
                circles[port][0]["p"] = circles[port][0]["p"][:2] + (radii[port][frame], 0)
                case.write_object(port, 0, circles[port][0], words=(5,))
                if frame == len(radii[0]) - 1:
                    circles[port][0]["vx"], circles[port][0]["vy"] = velocities[port]
                    case.write_object(port, 0, circles[port][0], words=(7,))
                case.write(address(port, REG_CONTROL), 1)

        # a frame without COMMIT moves object 0 by its velocity
        if frame >= len(radii[0]):
            for port in ports:
                obj = circles[port][0]
                obj["p"] = (obj["p"][0] + obj["vx"], obj["p"][1] + obj["vy"]) + obj["p"][2:]
        load = "full" if frame < len(radii[0]) else "motion"
        case.strobe(frames=ports, expect={port: load for port in ports})
        case.wait(VBLANK)
        shown = {port: [] for port in ports}
        circle_lines(case, ports, v_active, hblank, shown)
        for port in ports:
            check_circle_frame(case, port, shown[port], shapes(port), background(port))

    # Motion under a top circle of radius 0, then 8
    #
    # Between loads the loader's word selects rest on object 0, whose radius
    # word of 0 or 8 must not readdress the first moved word (slot 0's P0, a
    # moving box). That word meets it in one phase of four, so the frames
    # take an odd number of cycles and four motion loads follow each full
    # load. The box keeps object 1's colour.
    top = circle(16 * 28 + 8, 16 * 7 + 8, 0, WHITE, priority=2)
    mover = box(16 * 3, 16 * 1, 16 * 20 + 5, 16 * 5 + 3, circles[0][1]["color"], vx=5, vy=1)
    case.write_object(0, 0, top, words=(0, 3, 4, 7))
    case.write_object(0, 1, mover, words=(0, 3, 4, 5, 6, 7))
    circles[0] = [top, circles[0][2]]
    corners = mover["p"]
    inside = tuple(curve_code(CURVE_SDR, channel) for channel in mover["color"])
    for radius in (0, 8):
        top["p"] = top["p"][:2] + (radius, 0)
        case.write_object(0, 0, top, words=(5,))
        case.write(address(0, REG_CONTROL), 1)
        mover["p"] = corners
        starts = []
        for frame in range(5):
            if frame:
                starts.append(case.time)
                step = (mover["vx"], mover["vy"]) * 2
                mover["p"] = tuple(value + delta for value, delta in zip(mover["p"], step))
            case.strobe(frames=(0,), expect={0: "motion" if frame else "full"})
            case.wait(VBLANK)
            shown = {0: []}
            circle_lines(case, (0,), v_active, hblank, shown)
            check_circle_frame(case, 0, shown[0], shapes(0), background(0),
                               boxes=[(mover["p"], inside)])
        if len({(start - starts[0]) % 4 for start in starts}) != 4:
            raise AssertionError("%s: the motion loads miss a phase" % case.name)
    return case


# ============================================================================
# Ring accesses between back-to-back loads
# ============================================================================

def load_train(case, trains, accesses=()):
    """Frame strobes without lines, and ring accesses, at fixed cycles.

    TRAINS maps a port to (first, pitch, count), ACCESSES holds (cycle,
    action) pairs, cycles counted from now. Each strobe must start a load,
    and the outcomes are returned by port in strobe order.
    """
    start = case.time
    strobes = {}
    for port, (first, pitch, count) in trains.items():
        for number in range(count):
            strobes.setdefault(start + first + number * pitch, []).append(port)
    events = [(cycle, 0, ports) for cycle, ports in strobes.items()]
    events += [(start + cycle, -1, action) for cycle, action in accesses]
    outcomes = {port: [] for port in trains}
    for cycle, _, item in sorted(events, key=lambda event: event[:2]):
        case.wait(cycle - case.time)
        if callable(item):
            item()
            continue
        for port, outcome in case.strobe(frames=item).items():
            if outcome not in ("full", "motion"):
                raise AssertionError("%s: port %d strobe at %d gives %s"
                                     % (case.name, port, cycle, outcome))
            outcomes[port].append(outcome)
    return outcomes


def step_shows(case, port, slot, axis=0):
    """One step of motion of SLOT more or less would change the window."""
    h_active = case.model.register(port, REG_H_ACTIVE)
    v_active = case.model.register(port, REG_V_ACTIVE)
    tables = case.model.tables[port]
    kind = tables.slots[slot].kind
    if window(case.model, port, h_active, v_active) == \
            window(case.model, port, h_active, v_active, nudged(tables, slot, kind, axis)):
        raise AssertionError("%s: port %d slot %d: a step of motion does not show at %d"
                             % (case.name, port, slot, case.time))


def ringloads_objects(port):
    shift = 16 * port
    return [box(16 * 2 + 5 + shift // 4, 16 * 1 + 3, 16 * 6 + 11, 16 * 3 + 9,
                (60000, 6000, 3000), 1, vx=1, vy=0),
            circle(16 * 12 + 4 - shift // 8, 16 * 2 + 7, 16 * 2 + 5, (4000, 58000, 12000), 2,
                   vx=-1, vy=0),
            sweep(2 ** 21, 3 * 2 ** 20, 256 * 3 + 40, 256 * 5 + 90, (9000, 20000, 62000), 0,
                  vx=1)]


def case_ringloads():
    """Ring accesses while frame strobes start loads back to back.

    With strobes L + 1 cycles apart every load follows the one before it
    without a free cycle, and an access to that port's registers must still
    be answered within RING_LIMIT_LOAD ring cycles.
    """
    case = Case("ringloads", 6400, 15)
    case.exact_lengths = True
    rng = case.random
    h_active, v_active, hblank = 4, 4, 12
    control = [address(port, REG_CONTROL) for port in range(PORTS)]
    status = [address(port, REG_STATUS) for port in range(PORTS)]
    width = [address(port, REG_H_ACTIVE) for port in range(PORTS)]
    case.start()
    for port in range(PORTS):
        case.load_pattern(port, random_pattern(rng, 64, 8))
        case.load_curves(port, [[CURVE_SDR, CURVE_HLG, CURVE_PQ, CURVE_SDR][port]])
    objects = {port: ringloads_objects(port) for port in range(PORTS)}
    for obj in objects[2]:
        obj["vx"] = obj["vy"] = 0
    for port in range(PORTS):
        case.configure(port, h_active, v_active, palette_colors(8, 2 * port), objects[port],
                       gamut=port % 3)
    case.stream_join()
    case.frame(range(PORTS), v_active, hblank, h_active)

    def access(kind, addr, data=0, **options):
        options.setdefault("flags", NONBLOCK)
        options.setdefault("limit", RING_LIMIT_LOAD)
        if kind == "write":
            return lambda: case.write(addr, data, **options)
        return lambda: case.read(addr, **options)

    # Motion loads back to back on port 0, which moves, and on port 3, which
    # is held. The write of OBJ_P0 counts only for a full load and the
    # velocity only once HOLD is cleared, so neither depends on which load
    # the write meets.
    case.write(control[3], 0x2)
    case.write(width[0], h_active)
    new_p0 = 16 * 1 + 9
    new_velocity = (0xFFFF & -2) | (1 << 16)
    velocity_3 = address(3, REG_OBJECT + 7)
    accesses = [(100, access("read", width[0])),
                (100, access("read", width[3])),
                (100, access("write", address(0, REG_OBJECT + 3), new_p0)),
                (100, access("write", velocity_3, new_velocity)),
                (100, access("read", velocity_3)),
                (100, access("read", status[0])),
                (100, access("read", status[3]))]
    pitch = MOTION_LOAD + 1
    outcomes = load_train(case, {0: (0, pitch, 60), 3: (17, pitch, 60)}, accesses)
    if outcomes[0] != ["motion"] * 60 or outcomes[3] != ["motion"] * 60:
        raise AssertionError("%s: the motion trains hold other loads" % case.name)
    case.ring_join()
    case.read(status[0])
    case.read(status[3])
    case.frame((0, 3), v_active, hblank, h_active)
    step_shows(case, 0, 0)
    case.write(control[3], 0x0)
    case.frame((0, 3), v_active, hblank, h_active)
    for port in (0, 3):
        step_shows(case, port, 0)
    case.write(control[0], 0x1)
    case.frame((0, 3), v_active, hblank, h_active)

    # Full loads on port 1, with HOLD set so that a full load and a motion
    # load write the same tables. The first strobe starts a full load and
    # the COMMIT written during it gives another, after it or back to back,
    # so CONTROL may read either value while the strobes go on. Curve store
    # beats must go in between the loads' reads.
    case.write(control[1], 0x3)
    velocity_1 = address(1, REG_OBJECT + 0x10 + 7)
    accesses = [(-25, access("write", control[1], 0x3)),
                (-25, access("write", velocity_1, new_velocity)),
                (-25, access("read", control[1], flags=NONBLOCK | ALT_DATA, value=0x2,
                             alt=0x3)),
                (-25, access("write", control[1], 0x3)),
                (-25, access("read", status[1]))]
    curve_1 = case.model.curve_store[1][:32]
    for number in range(2):
        begin = 1 + number * (FULL_LOAD + 1)
        accesses.append((begin, lambda: case.load_curves(1, [curve_1])))
        accesses.append((begin, lambda: case.emit("sbegin")))
        accesses.append((begin + FULL_LOAD, lambda: case.emit("scheck 16 16")))
    load_train(case, {1: (0, FULL_LOAD + 1, 30)}, accesses)
    case.ring_join()
    case.read(control[1])
    case.read(status[1])
    case.write(control[1], 0x0)
    case.frame((1,), v_active, hblank, h_active)
    for slot in range(OBJECTS):
        step_shows(case, 1, slot)

    # One access in each train of port 2, started at every pixel phase of
    # the ring clock: a train begins 0 to 10 pixel cycles after the ring edge
    # that ends a blocking read.
    for phase in range(11):
        case.read(status[2])
        case.wait(phase)
        if phase % 2:
            entry = address(2, REG_PALETTE + 2 * (phase % 8))
            step = access("write", entry, 0x01000000 * phase + 0x00405060)
        else:
            step = access("read", width[2])
        load_train(case, {2: (0, pitch, 26)}, [(100, step)])
    case.ring_join()
    case.read(status[2])

    # Lines H_ACTIVE + 1 cycles apart leave one cycle without a read after
    # each line, in which a stream beat must be written. Beats taken differ
    # from beats written by at most the buffer's two entries.
    lines = 24
    case.write(address(2, REG_V_ACTIVE), lines)
    case.write(control[2], 0x1)
    case.strobe(frames=(2,), expect={2: "full"})
    case.wait(VBLANK)
    for number in range(lines):
        case.strobe(lines=(2,), expect={2: "line"})
        if number == 1:
            case.stream(2, case.model.pattern[2][:40])
            case.emit("sbegin")
        if number == 21:
            case.emit("scheck 18 22")
        case.wait(h_active)
    case.stream_join()
    case.read(status[2])
    case.write(address(2, REG_V_ACTIVE), v_active)
    case.frame((0, 1, 2, 3), v_active, hblank, h_active)
    return case


BUILDERS = {
    "workload": case_workload,
    "collide": case_collide,
    "ring": case_ring,
    "pixrst": case_pixrst,
    "cdc_write": lambda: case_cdc("write"),
    "cdc_read": lambda: case_cdc("read"),
    "ringrst": case_ringrst,
    "bothrst": case_bothrst,
    "edges": case_edges,
    "raster": case_raster,
    "geometry": case_geometry,
    "loads": case_loads,
    "hold": case_hold,
    "circles": case_circles,
    "ringloads": case_ringloads,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=str(CASES), help="output folder")
    args = parser.parse_args()
    for name in args.cases or BUILDERS:
        case = BUILDERS[name]()
        case.write_files(Path(args.out))
        lines = sum(len(e) for e in case.expected)
        print("%-10s %5d commands %4d lines %7d cycles at least"
              % (name, len(case.commands), lines, case.time))


if __name__ == "__main__":
    main()
