# ============================================================================
# curves.py : PQ, HLG and SDR output curves as segment words
# ============================================================================

import math

from render_model import CHANNEL_MAX, CODE_MAX, SEGMENTS, curve_code, \
    segment_word


# ============================================================================
# Transfer functions
# ============================================================================

# Each maps linear light (0 to 1, 1 is the peak that 65535 stands for) to a
# signal (0 to 1).

def pq(light):
    """SMPTE ST 2084 inverse EOTF, 1 being 10,000 cd/m2."""
    m1 = 2610 / 16384
    m2 = 2523 / 4096 * 128
    c1 = 3424 / 4096
    c2 = 2413 / 4096 * 32
    c3 = 2392 / 4096 * 32
    power = light ** m1
    return ((c1 + c2 * power) / (1 + c3 * power)) ** m2


def hlg(light):
    """ARIB STD-B67 (BT.2100) OETF on normalised scene light."""
    a = 0.17883277
    b = 1 - 4 * a
    c = 0.5 - a * math.log(4 * a)
    if light <= 1 / 12:
        return math.sqrt(3 * light)
    return a * math.log(12 * light - b) + c


def sdr(light):
    """Inverse of a BT.1886 display with zero black level (power 2.4)."""
    return light ** (1 / 2.4)


TRANSFERS = {"pq": pq, "hlg": hlg, "sdr": sdr}


# ============================================================================
# Segment fit
# ============================================================================

def ideal_code(transfer, value):
    """Unrounded 12-bit code of a 16-bit channel value."""
    return CODE_MAX * transfer(value / CHANNEL_MAX)


def segment_span(segment):
    """(first value, width) of the inputs that fall into SEGMENT."""
    if segment < 4:
        return segment, 1
    lead = segment // 2
    width = 1 << (lead - 1)
    return (1 << lead) + (segment & 1) * width, width


def fit_segments(transfer):
    """32 segment words for TRANSFER.

    Each segment runs as a chord from its rounded first code to the ideal
    code of its last input. The shift is the largest that keeps the slope
    within 16 bits, to keep the most fraction bits.
    """
    words = []
    for segment in range(SEGMENTS):
        first, width = segment_span(segment)
        base = min(CODE_MAX, math.floor(ideal_code(transfer, first) + 0.5))
        slope, shift = 0, 0
        if width > 1:
            last = first + width - 1
            rise = (ideal_code(transfer, last) - base) / (width - 1)
            rise = max(rise, 0.0)
            for candidate in range(15, -1, -1):
                scaled = math.floor(rise * (1 << candidate) + 0.5)
                if scaled <= 0xFFFF:
                    slope, shift = scaled, candidate
                    break
        words.append(segment_word(base, slope, shift))
    return words


def curve_words(name):
    """Segment words of the curve NAME ('pq', 'hlg' or 'sdr')."""
    return fit_segments(TRANSFERS[name])


def fit_error(name):
    """Largest |code - ideal code| over every 16-bit input."""
    transfer = TRANSFERS[name]
    words = curve_words(name)
    return max(abs(curve_code(words, value) - ideal_code(transfer, value))
               for value in range(CHANNEL_MAX + 1))
