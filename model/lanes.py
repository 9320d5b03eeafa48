# ============================================================================
# lanes.py
# Multiply-accumulate, rounding and saturation
# ============================================================================

import numpy as np

LANES = 4
ACCUMULATOR_BITS = 48
SAMPLE_MAX = (1 << 23) - 1
SAMPLE_MIN = -(1 << 23)
ROUND_SHIFT = 17


def wrap(value, bits=ACCUMULATOR_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def round_output(accumulator):
    # The rounding add takes one bit more than the accumulator, so a sum near
    # the positive limit saturates instead of wrapping.
    return saturate((accumulator + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT)


def accumulate(samples, coefficients):
    """samples[k] = x[n0 - k]; returns the 48-bit accumulator."""
    accumulator = 0
    for sample, coefficient in zip(samples, coefficients):
        accumulator = wrap(accumulator + sample * coefficient)
    return accumulator


def output(samples, coefficients):
    return round_output(accumulate(samples, coefficients))


def lane_of(channel):
    return channel % LANES


def slot_of(channel):
    return channel // LANES


# ----------------------------------------------------------------------------
# Vector form
# ----------------------------------------------------------------------------

def output_array(samples, coefficients):
    """Rows of samples against rows of coefficients, int64 in and out."""
    accumulator = (samples * coefficients).sum(axis=1)
    accumulator = ((accumulator + (1 << 47)) & ((1 << 48) - 1)) - (1 << 47)
    result = (accumulator + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT
    return np.clip(result, SAMPLE_MIN, SAMPLE_MAX)
