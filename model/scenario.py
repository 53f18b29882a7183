# ============================================================================
# scenario.py    Array geometry, tables and tag reply scenarios
# ============================================================================

import cmath
import math
from dataclasses import dataclass

from aosta_model import ANGLES, ELEMENTS, Reply, air_length, clamp, complex_word, crc24

SPEED_OF_LIGHT = 299792458.0
BASE_FREQUENCY = 902.75e6
CHANNEL_SPACING = 0.5e6

STEERING_GAIN = 0.5
CALIBRATION_GAIN = 0.75


# ----------------------------------------------------------------------------
# Array geometry
# ----------------------------------------------------------------------------

def channel_frequency(channel):
    return BASE_FREQUENCY + CHANNEL_SPACING * channel


def angle_sine(a):
    return (a - ANGLES // 2) / (ANGLES // 2)


def element_offset(e):
    return e - (ELEMENTS - 1) / 2


def array_phase(e, sine):
    # Half-wavelength spacing, phase taken about the array centre
    return math.pi * element_offset(e) * sine


def q14(value):
    return clamp(round(value * 16384), -16384, 16383)


def steering_words():
    words = []
    for a in range(ANGLES):
        for e in range(ELEMENTS):
            w = STEERING_GAIN * cmath.exp(-1j * array_phase(e, angle_sine(a)))
            words.append(complex_word(q14(w.real), q14(w.imag)))
    return words


class ArrayErrors:
    """Gain, phase and cable delay of each element path."""

    def __init__(self, rng):
        self.gains = [rng.uniform(0.85, 1.15) for _ in range(ELEMENTS)]
        self.phases = [rng.uniform(-math.pi / 3, math.pi / 3) for _ in range(ELEMENTS)]
        self.delays = [rng.uniform(-0.2e-9, 0.2e-9) for _ in range(ELEMENTS)]

    def response(self, channel, e):
        phase = self.phases[e] - 2 * math.pi * channel_frequency(channel) * self.delays[e]
        return self.gains[e] * cmath.exp(1j * phase)

    def calibration_word(self, channel, e):
        k = CALIBRATION_GAIN / self.response(channel, e)
        return complex_word(q14(k.real), q14(k.imag))

    def calibration_words(self, channel):
        return [self.calibration_word(channel, e) for e in range(ELEMENTS)]


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------

def random_bits(rng, nbits):
    return [rng.getrandbits(1) for _ in range(nbits)]


def bits_of(value, nbits):
    return [(value >> (nbits - 1 - i)) & 1 for i in range(nbits)]


def record_index(bits):
    return crc24(bits) & 0xFF


def identity(bits):
    return crc24(bits) >> 8


def distinct_bits(rng, nbits, used):
    """Random bits whose record index is not yet in used (which is extended)."""
    while True:
        bits = random_bits(rng, nbits)
        if record_index(bits) not in used:
            used.add(record_index(bits))
            return bits


def collision_partner(bits, rng):
    """Another bit string of the same length with the same index and another identity."""
    while True:
        other = random_bits(rng, len(bits))
        if record_index(other) == record_index(bits) and identity(other) != identity(bits):
            return other


@dataclass
class Tag:
    bits: list
    distance: float
    angle: float
    phase: float
    level: float

    def sine(self):
        return math.sin(math.radians(self.angle))


def tag_at(rng, bits, distance, angle, level):
    return Tag(bits, distance, angle, rng.uniform(-math.pi, math.pi), level)


def range_phase(distance, channel):
    return -4 * math.pi * channel_frequency(channel) * distance / SPEED_OF_LIGHT


def amplitudes(tag, channel, errors, level=None, full_scale=False):
    """Per-element complex amplitudes of a tag reply, rounded to sample units."""
    level = tag.level if level is None else level
    values = []
    for e in range(ELEMENTS):
        phase = array_phase(e, tag.sine()) + range_phase(tag.distance, channel) + tag.phase
        values.append(level * cmath.exp(1j * phase) * errors.response(channel, e))
    if full_scale:
        largest = max(max(abs(v.real), abs(v.imag)) for v in values)
        values = [v * 2047 / largest for v in values]
    return [(clamp(round(v.real), -2047, 2047), clamp(round(v.imag), -2047, 2047)) for v in values]


# ----------------------------------------------------------------------------
# Reply lines
# ----------------------------------------------------------------------------

class Replies:
    """Builds T commands with fresh generator seeds and rotating window tags."""

    def __init__(self, rng, errors):
        self.rng = rng
        self.errors = errors
        self.next_tag = 0

    def seed(self):
        return self.rng.randrange(1, 1 << 32)

    def take_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 16
        return tag

    def make(self, tag, channel, code=0, period=0, rounds=8, extra=4, window=None,
             delay=None, gap=0, force=0, noise=4, dtag=None, error=0, bits=None,
             level=None, full_scale=False, forced="", window_tag=None):
        bits = tag.bits if bits is None and tag is not None else (bits or [])
        if window is None:
            window = air_length(code, len(bits)) + extra
        if delay is None:
            delay = 2 * rounds * ELEMENTS + self.rng.randrange(0, 16)
        if tag is None:
            amps = [(0, 0)] * ELEMENTS
        else:
            amps = amplitudes(tag, channel, self.errors, level, full_scale)
        if window_tag is None:
            window_tag = self.take_tag()
        return Reply(tag=window_tag, dtag=window_tag if dtag is None else dtag, channel=channel,
                     code=code, period=period, rounds=rounds, window=window, bits=list(bits),
                     delay=delay, error=error, gap=gap, force=force, noise=noise,
                     seed=self.seed(), amplitudes=amps, forced=forced)
