# ============================================================================
# coefficients.py
# Ratio, tap positions and interpolated coefficients
# ============================================================================

from dataclasses import dataclass

import numpy as np

POINTS = 4096
HALF_POINTS = 2048
COEF_BANKS = 4
COEF_BANK_WORDS = 512

RATIO_ONE = 1 << 28
RATIO_MIN = 0x0555_5555
RATIO_MAX = 0x4000_0000
GAIN_ONE = 1 << 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_ratio(ratio):
    return min(max(ratio, RATIO_MIN), RATIO_MAX)


# ----------------------------------------------------------------------------
# Ratio-dependent constants
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class TapPlan:
    ratio: int
    taps: int
    step: int
    gain: int


def tap_plan(ratio):
    ratio = clamp_ratio(ratio)
    if ratio <= RATIO_ONE:
        return TapPlan(ratio, 128, 1 << 18, GAIN_ONE)
    step = (1 << 46) // ratio
    return TapPlan(ratio, (ratio + (1 << 21) - 1) >> 21, step, step >> 2)


def phase_of(position):
    return position >> 15 & 0x1FFF


def newest_of(position):
    return position >> 28 & 0xFFFF


def prototype_positions(phase13, plan):
    """Q12.13 prototype position p_k of every tap."""
    first = (phase13 * plan.step) >> 13
    return [first + k * plan.step for k in range(plan.taps)]


def index_fraction(position):
    return position >> 13, position >> 5 & 0xFF


# ----------------------------------------------------------------------------
# Coefficient bank words
# ----------------------------------------------------------------------------

def differences(half):
    return [half[j + 1] - half[j] for j in range(HALF_POINTS - 1)] + [0]


def bank_word(point, difference):
    return (point & 0x3FFFF) | (difference & 0x7FFFF) << 18


def split_word(word):
    return signed(word, 18), signed(word >> 18, 19)


def bank_image(half):
    """Four banks of 512 words for h[0..2047]."""
    banks = [[0] * COEF_BANK_WORDS for _ in range(COEF_BANKS)]
    for j, (point, difference) in enumerate(zip(half, differences(half))):
        banks[j >> 9][j & 511] = bank_word(point, difference)
    return banks


class CoefficientLoader:
    """COEF_ADDR / COEF_DATA register writes as seen by the banks."""

    def __init__(self):
        self.address = 0
        self.previous = 0
        self.writes = []
        self.ignored = False

    def set_address(self, value):
        self.address = value & 0x7FF

    def data(self, value, coef_valid=False):
        if coef_valid:
            self.ignored = True
            return
        point = signed(value, 18)
        j = self.address
        if j >= 1:
            word = bank_word(self.previous, point - self.previous)
            self.writes.append((j - 1, word))
        if j == HALF_POINTS - 1:
            self.writes.append((j, bank_word(point, 0)))
        self.previous = point
        self.address = (j + 1) & 0x7FF

    def banks(self):
        banks = [[0] * COEF_BANK_WORDS for _ in range(COEF_BANKS)]
        for j, word in self.writes:
            banks[j >> 9][j & 511] = word
        return banks


# ----------------------------------------------------------------------------
# Interpolation and gain
# ----------------------------------------------------------------------------

def coefficient_from_words(words, index, fraction):
    if index <= HALF_POINTS - 1:
        point, difference = split_word(words[index])
        return point + ((difference * fraction) >> 8)
    if index <= POINTS - 2:
        point, difference = split_word(words[POINTS - 2 - index])
        return point + ((difference * (256 - fraction)) >> 8)
    if index == POINTS - 1:
        point, _ = split_word(words[0])
        return (point * (256 - fraction)) >> 8
    return 0


def apply_gain(coefficient, gain):
    if gain == GAIN_ONE:
        return coefficient
    return (coefficient * gain) >> 16


class CoefficientGenerator:
    def __init__(self, half):
        self.words = [bank_word(p, d) for p, d in zip(half, differences(half))]

    @classmethod
    def from_banks(cls, banks):
        generator = cls.__new__(cls)
        generator.words = [word for bank in banks for word in bank]
        return generator

    def coefficient(self, index, fraction, gain):
        return apply_gain(coefficient_from_words(self.words, index, fraction), gain)

    def taps(self, phase13, plan):
        result = []
        for position in prototype_positions(phase13, plan):
            index, fraction = index_fraction(position)
            result.append(self.coefficient(index, fraction, plan.gain))
        return result


# ----------------------------------------------------------------------------
# Vector form
# ----------------------------------------------------------------------------

def taps_array(half, phase13, plan):
    """Coefficients for an array of phases, shape (phases, taps), int64."""
    points = np.asarray(half, dtype=np.int64)
    steps = np.diff(np.append(points, points[-1]))
    phase13 = np.atleast_1d(np.asarray(phase13, dtype=np.int64))
    first = (phase13 * plan.step) >> 13
    position = first[:, None] + np.arange(plan.taps, dtype=np.int64)[None, :] * plan.step
    index = position >> 13
    fraction = (position >> 5) & 0xFF

    lower = index <= HALF_POINTS - 1
    upper = (index >= HALF_POINTS) & (index <= POINTS - 2)
    last = index == POINTS - 1

    word = np.where(lower, index, np.where(upper, POINTS - 2 - index, 0))
    word = np.clip(word, 0, HALF_POINTS - 1)
    weight = np.where(lower, fraction, 256 - fraction)
    value = points[word] + ((steps[word] * weight) >> 8)
    value = np.where(last, (points[0] * (256 - fraction)) >> 8, value)
    value = np.where(lower | upper | last, value, 0)
    if plan.gain != GAIN_ONE:
        value = (value * plan.gain) >> 16
    return value
