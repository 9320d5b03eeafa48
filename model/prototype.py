# ============================================================================
# prototype.py
# Kaiser-windowed sinc prototype in Q1.17
# ============================================================================

import numpy as np

TAPS = 128
PHASES = 32
POINTS = TAPS * PHASES
FRACTION_BITS = 17
POINT_MAX = (1 << FRACTION_BITS) - 1
POINT_MIN = -(1 << FRACTION_BITS)

# Cutoff relative to the input Nyquist frequency, and Kaiser shape
CUTOFF = 0.95
BETA = 9.3


def continuous(cutoff=CUTOFF, beta=BETA):
    """Unquantized 4096-point prototype with every phase summing to 1.0."""
    centre = (POINTS - 1) / 2
    time = (np.arange(POINTS) - centre) / PHASES
    window = np.kaiser(POINTS, beta)
    return cutoff * np.sinc(cutoff * time) * window


def quantize(points):
    """Round to Q1.17 and trim each phase pair to an exact sum of 2^17."""
    scale = 1 << FRACTION_BITS
    sums = points.reshape(TAPS, PHASES).sum(axis=0)
    points = points / sums.mean()
    half = np.round(points[:POINTS // 2] * scale).astype(np.int64)

    # Residue r of the first half feeds phases r and 31 - r, so adjusting the
    # largest point of residues 16..31 sets both sums of a mirrored pair.
    for residue in range(PHASES // 2, PHASES):
        full = np.concatenate([half, half[::-1]])
        total = int(full.reshape(TAPS, PHASES)[:, residue].sum())
        half[POINTS // 2 - PHASES + residue] += scale - total

    if half.max() > POINT_MAX or half.min() < POINT_MIN:
        raise ValueError("prototype overflows Q1.17")
    return [int(v) for v in half]


def design(cutoff=CUTOFF, beta=BETA):
    return quantize(continuous(cutoff, beta))


def full(half):
    return list(half) + list(reversed(half))


def phase_sums(half):
    points = np.asarray(full(half), dtype=np.int64)
    return points.reshape(TAPS, PHASES).sum(axis=0)
