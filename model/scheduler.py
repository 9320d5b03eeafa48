# ============================================================================
# scheduler.py
# Frame budget, window check, mute rules and outputs
# ============================================================================

from dataclasses import dataclass

from . import history
from .coefficients import newest_of, phase_of, tap_plan
from .lanes import LANES, output, slot_of

CHANNELS = 32
GUARD = 8
DEFAULT_PERIOD = 1197
BUDGET_MARGIN = 24
PIPELINE_CYCLES = 16


def recentre_distance(ring, taps):
    # Python floor division matches an arithmetic shift of S - T, which is
    # negative when a stretched window is longer than the ring.
    return (ring - taps) // 2


def window_filled(frames_since_flush, newest, n0, taps):
    # The frames written since the flush reach back from newest to the
    # window's oldest tap, n0 - taps + 1, so that no tap holds a sample
    # written before the flush.
    return frames_since_flush >= ((newest - n0) & 0xFFFF) + taps


def window_valid(newest, n0, ring, taps):
    distance = (newest - n0) & 0xFFFF
    return GUARD <= distance <= ring - taps - GUARD


def slots_run(channels, taps, period=DEFAULT_PERIOD):
    """Number of slots that fit the budget, and the number needed."""
    needed = -(-channels // LANES)
    budget = period - BUDGET_MARGIN
    fitted = 0
    while fitted < needed and (fitted + 1) * taps + PIPELINE_CYCLES <= budget:
        fitted += 1
    return fitted, needed


@dataclass
class FrameControl:
    coef_valid: bool = True
    mute_off: bool = False
    frames_since_flush: int = 1 << 20
    present: int = 0xFFFFFFFF
    period: int = DEFAULT_PERIOD
    mbist: bool = False
    source_stopped: bool = False


@dataclass
class FrameResult:
    entries: list
    window_ok: bool
    slots_fitted: int
    slots_needed: int
    computed: list


def run_frame(memory, generator, channels, ratio, position, newest, control):
    """The 32 frame-buffer entries for one output frame."""
    plan = tap_plan(ratio)
    ring = history.ring_length(max(channels, 1))
    n0 = newest_of(position)
    valid = window_valid(newest, n0, ring, plan.taps) and not control.source_stopped
    fitted, needed = slots_run(channels, plan.taps, control.period)
    filled = window_filled(control.frames_since_flush, newest, n0, plan.taps)

    if control.coef_valid and generator is not None:
        coefficients = generator.taps(phase_of(position), plan)
    else:
        coefficients = [0] * plan.taps

    entries = [0] * CHANNELS
    computed = [None] * CHANNELS
    for channel in range(min(channels, CHANNELS)):
        if slot_of(channel) >= fitted:
            continue
        samples = [history.sample_of(memory.read(channel, (n0 - k) & 0xFFFF, channels))
                   for k in range(plan.taps)]
        y = output(samples, coefficients)
        computed[channel] = y
        allowed = (control.coef_valid and not control.mbist
                   and control.present >> channel & 1 and filled and valid)
        if allowed or control.mute_off:
            entries[channel] = y
    return FrameResult(entries, valid, fitted, needed, computed)
