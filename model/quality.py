# ============================================================================
# quality.py
# THD+N, passband ripple and rate-loop figures
# ============================================================================

import numpy as np

from . import prototype
from .coefficients import tap_plan, taps_array
from .lanes import output_array
from .rate import RateEstimator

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
LINE_HZ = {"even": None, "1080p60 lines": 67500.0, "720p60 lines": 45000.0,
           "1080p24 lines": 27000.0}
ALL_SOURCES = ("even", "1080p60 lines", "720p60 lines")
LOOP_SECONDS = 1.5
STEP_AT = 0.5
STEP_SECONDS = 2.0
STEP = 0.01

# A step up at R = 4 would leave the ratio range, so that step goes down
LOOP_CONVERSIONS = [
    ("48 to 96 kHz +100 ppm", 48004.8, 96000, 32, ALL_SOURCES,                 STEP),
    ("44.1 to 48 kHz",        44100,   48000, 32, ALL_SOURCES,                 STEP),
    ("96 to 48 kHz",          96000,   48000, 16, ("even", "1080p60 lines"),   STEP),
    ("192 to 48 kHz",         192000,  48000, 8,  ("even", "1080p24 lines"),  -STEP),
]


def loop_events(rate_in, rate_out, seconds, line_hz=None, step_at=None, step=STEP,
                start=0.25):
    """Input frames and ticks in clk_core order, with the ideal position.

    A source bunched by video line reports each sample at the end of the line
    in which it falls, because its packet waits for blanking. A step changes
    the input rate by the factor 1 + step from time step_at on. The first
    sample is placed start periods after time 0. The default of a quarter
    period keeps samples off the line ends at the commensurate rates.
    """
    knots = [(start / rate_in, 0, 1 / rate_in)]
    if step_at is not None:
        first = int(step_at * rate_in) + 1
        knots.append(((first + start) / rate_in, first, 1 / (rate_in * (1 + step))))

    events = []
    for (begin, index, period), following in zip(knots, knots[1:] + [(seconds, None, None)]):
        count = int(np.ceil((following[0] - begin) / period))
        arrival = begin + np.arange(count) * period
        if line_hz:
            arrival = np.ceil(arrival * line_hz) / line_hz
        cycles = (arrival * CORE_HZ).astype(np.int64)
        events += [(int(c), 0, index + k) for k, c in enumerate(cycles)]
    ticks = int(seconds * rate_out)
    events += [(int((m + 1) / rate_out * CORE_HZ), 1, m) for m in range(ticks)]
    events.sort()

    def ideal(time):
        begin, index, period = [knot for knot in knots if knot[0] <= time][-1]
        return index + (time - begin) / period

    return events, ideal


def track(rate_in, rate_out, line_hz=None, seconds=LOOP_SECONDS, step_at=None,
          channels=32, start=0.25, estimator=None, step=STEP):
    """Per-tick time, deviation of t from the ideal position, R, e and LOCK.

    Each frame uses the R of the tick before, with its own re-centre
    distance, and the deviation is taken against the loop's own distance.
    """
    if estimator is None:
        estimator = RateEstimator()
        estimator.flush()
    events, ideal = loop_events(rate_in, rate_out, seconds, line_hz, step_at, step, start)
    rows = []
    newest = None
    ratio = estimator.ratio
    for cycles, kind, number in events:
        stamp = cycles & 0xFFFF_FFFF
        if kind == 0:
            newest = number & 0xFFFF
            estimator.input_frame(stamp, newest)
            continue
        if newest is None:
            continue
        time = (number + 1) / rate_out
        distance = RateEstimator.distance_of(ratio, channels)
        ratio, position = estimator.tick(stamp, newest, distance, channels)
        target = ideal(time) - estimator.loop_distance
        actual = position / (1 << 28)
        actual += round((target - actual) / 65536) * 65536
        rows.append((time, actual - target, ratio / (1 << 28),
                     estimator.error / (1 << 28), estimator.lock))
    time, deviation, ratio, error, lock = (np.array(column) for column in zip(*rows))
    return time, deviation, ratio, error, lock


def steady_figures(rate_in, rate_out, line_hz, channels=32):
    time, deviation, ratio, error, lock = track(rate_in, rate_out, line_hz, channels=channels)
    changes = np.flatnonzero(np.diff(lock.astype(int)))
    first = time[changes[0] + 1] if len(changes) and lock[changes[0] + 1] else None
    late = time >= time[-1] / 2
    return (first, len(changes), float(np.std(deviation[late])),
            float(np.max(np.abs(ratio[late] - rate_in / rate_out))))


def step_figures(rate_in, rate_out, line_hz, channels=32, step=STEP):
    time, deviation, ratio, error, lock = track(rate_in, rate_out, line_hz,
                                                seconds=STEP_SECONDS, step_at=STEP_AT,
                                                channels=channels, step=step)
    after = time >= STEP_AT
    unlocked = np.flatnonzero(after & ~lock)
    relock = None
    if lock[-1]:
        relock = time[unlocked[-1] + 1] - STEP_AT if len(unlocked) else 0.0
    return float(np.max(np.abs(error[after]))), relock


def loop_report():
    lines = [f"{'rate loop':<24}{'source':<16}{'first lock':>11}{'changes':>8}"
             f"{'jitter':>9}{'R error':>9}{'step |e|':>9}{'relock':>8}"]
    for name, rate_in, rate_out, channels, sources, step in LOOP_CONVERSIONS:
        for source in sources:
            line_hz = LINE_HZ[source]
            first, changes, jitter, ratio = steady_figures(rate_in, rate_out, line_hz, channels)
            peak, relock = step_figures(rate_in, rate_out, line_hz, channels, step)
            first = "never" if first is None else f"{first:.3f} s"
            relock = "never" if relock is None else f"{relock:.3f} s"
            lines.append(f"{name:<24}{source:<16}{first:>11}{changes:>8}"
                         f"{jitter:>9.1e}{ratio:>9.1e}{peak:>9.2f}{relock:>8}")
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
