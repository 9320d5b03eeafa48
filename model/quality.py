# ============================================================================
# quality.py
# THD+N, passband ripple and rate-loop figures
# ============================================================================

import numpy as np

from . import prototype
from .coefficients import tap_plan, taps_array
from .lanes import output_array
from .rate import LOCK_LIMIT, RateEstimator

LENGTH = 16384
SETTLE = 1024
LEVEL_DB = -1.0
TONE_HZ = 1000.0
BAND_LOW_HZ = 20.0
BAND_HIGH_HZ = 20000.0

# Ratio None takes the nearest Q4.28 word to the rate quotient. The +100 ppm
# cases sweep every phase, unlike the exact ratios, which use two.
CONVERSIONS = [
    ("48 to 96 kHz",          48000,   96000, 0x0800_0000),
    ("96 to 48 kHz",          96000,   48000, 0x2000_0000),
    ("48 to 96 kHz +100 ppm", 48004.8, 96000, None),
    ("96 to 48 kHz +100 ppm", 96009.6, 48000, None),
    ("44.1 to 48 kHz",        44100,   48000, None),
]


def ratio_word(rate_in, rate_out):
    return round(rate_in * (1 << 28) / rate_out)


# ----------------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------------

def convert(samples, ratio, half, count, start):
    """Output frames at position start + m*ratio (Q.28) of the input samples."""
    plan = tap_plan(ratio)
    position = start + np.arange(count, dtype=np.int64) * plan.ratio
    newest = position >> 28
    phase13 = (position >> 15) & 0x1FFF
    phases, which = np.unique(phase13, return_inverse=True)
    table = taps_array(half, phases, plan)

    y = np.empty(count, dtype=np.int64)
    block = 2048
    for first in range(0, count, block):
        rows = slice(first, min(first + block, count))
        window = samples[newest[rows, None] - np.arange(plan.taps)[None, :]]
        y[rows] = output_array(window, table[which[rows]])
    return y


def tone(frequency, rate, count, level_db=LEVEL_DB):
    amplitude = 10 ** (level_db / 20) * ((1 << 23) - 1)
    n = np.arange(count)
    return np.round(amplitude * np.sin(2 * np.pi * frequency * n / rate)).astype(np.int64)


def coherent(frequency, rate, length=LENGTH):
    bins = max(1, round(frequency * length / rate))
    return bins, bins * rate / length


def run_tone(half, rate_in, rate_out, ratio, frequency):
    if ratio is None:
        ratio = ratio_word(rate_in, rate_out)
    plan = tap_plan(ratio)
    count = SETTLE + LENGTH
    need = int(np.ceil(count * plan.ratio / (1 << 28))) + plan.taps + 4
    x = tone(frequency, rate_in, need)
    start = (plan.taps + 1) << 28
    y = convert(x, ratio, half, count, start)
    return y[SETTLE:] / float(1 << 23)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def spectrum(y):
    return np.abs(np.fft.rfft(y)) ** 2


def thd_n(half, rate_in, rate_out, ratio, band_high=BAND_HIGH_HZ):
    bins, frequency = coherent(TONE_HZ, rate_out)
    y = run_tone(half, rate_in, rate_out, ratio, frequency)
    power = spectrum(y)
    low = int(np.ceil(BAND_LOW_HZ * LENGTH / rate_out))
    high = min(int(np.floor(band_high * LENGTH / rate_out)), LENGTH // 2)
    noise = power[low:high + 1].sum() - power[bins]
    return 10 * np.log10(noise / power[bins])


def response(half, rate_in, rate_out, ratio, frequencies):
    gains = []
    for target in frequencies:
        bins, frequency = coherent(target, rate_out)
        y = run_tone(half, rate_in, rate_out, ratio, frequency)
        amplitude = 2 * np.sqrt(spectrum(y)[bins]) / LENGTH
        gains.append(20 * np.log10(amplitude) - LEVEL_DB)
    return np.array(gains)


def passband(half, rate_in, rate_out, ratio, points=40):
    frequencies = np.linspace(BAND_LOW_HZ, BAND_HIGH_HZ, points)
    gains = response(half, rate_in, rate_out, ratio, frequencies)
    return gains.max() - gains.min(), gains.min(), gains.max()


# ----------------------------------------------------------------------------
# Rate loop
# ----------------------------------------------------------------------------

CORE_HZ = 115e6
LINE_SECONDS = 1 / 67500
LOOP_TICKS = 60000


def track(rate_in, rate_out, lock_limit, bunched, ticks=LOOP_TICKS, distance=64):
    """Figures of the rate loop for a steady source.

    With bunched input every sample is stamped at the end of the 1080p60 video
    line in which it falls, as packets wait for blanking. The position jitter
    is the deviation of t from the ideal line over the second half of the run.
    """
    estimator = RateEstimator(lock_limit=lock_limit)
    estimator.flush()
    arrival = 0.0
    newest = -1
    first_lock = None
    changes = 0
    previous = False
    deviations = []
    worst_ratio = 0.0
    for tick in range(ticks):
        time = (tick + 1) / rate_out
        while arrival + 1 / rate_in <= time:
            arrival += 1 / rate_in
            newest += 1
            stamp_time = arrival
            if bunched:
                stamp_time = np.ceil(arrival / LINE_SECONDS) * LINE_SECONDS
            estimator.input_frame(int(stamp_time * CORE_HZ) & 0xFFFFFFFF)
        ratio, position = estimator.tick(int(time * CORE_HZ) & 0xFFFFFFFF,
                                         newest & 0xFFFF, distance)
        if estimator.lock != previous:
            changes += 1
            previous = estimator.lock
            if first_lock is None:
                first_lock = tick
        if tick >= ticks // 2:
            ideal = time * rate_in - 1 - distance
            actual = position / (1 << 28)
            actual += round((ideal - actual) / 65536) * 65536
            deviations.append(actual - ideal)
            worst_ratio = max(worst_ratio, abs(ratio / (1 << 28) - rate_in / rate_out))
    return first_lock, changes, float(np.std(deviations)), worst_ratio


def loop_report():
    lines = [f"{'rate loop, 48 to 96 kHz +100 ppm':<34}{'lock':>8}{'first lock':>11}"
             f"{'changes':>9}{'jitter':>9}{'R error':>10}"]
    for bunched in (False, True):
        for limit in (LOCK_LIMIT, LOCK_LIMIT >> 4):
            first, changes, jitter, ratio = track(48004.8, 96000, limit, bunched)
            source = "bunched by video line" if bunched else "even"
            first = "never" if first is None else first
            lines.append(f"{source:<34}{limit / (1 << 28):>8.4f}{first:>11}"
                         f"{changes:>9}{jitter:>9.4f}{ratio:>10.1e}")
    return "\n".join(lines)


def report(half=None):
    if half is None:
        half = prototype.design()
    lines = []
    peak = max(max(half), -min(half)) / (1 << 17)
    lines.append(f"prototype  cutoff {prototype.CUTOFF}  beta {prototype.BETA}  peak {peak:.5f}")
    lines.append(f"{'conversion':<24}{'R':>10}{'THD+N':>8}{'full':>8}"
                 f"{'ripple':>9}{'min':>9}{'max':>9}")
    for name, rate_in, rate_out, ratio in CONVERSIONS:
        if ratio is None:
            ratio = ratio_word(rate_in, rate_out)
        in_band = thd_n(half, rate_in, rate_out, ratio)
        full_band = thd_n(half, rate_in, rate_out, ratio, rate_out / 2)
        ripple, low, high = passband(half, rate_in, rate_out, ratio)
        lines.append(f"{name:<24}{ratio:>#10x}{in_band:>8.1f}{full_band:>8.1f}"
                     f"{ripple:>9.4f}{low:>9.4f}{high:>9.4f}")
    return "\n".join(lines)


def main():
    print(report())
    print()
    print(loop_report())


if __name__ == "__main__":
    main()
