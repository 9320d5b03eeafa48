# ============================================================================
# rate.py
# Second-order rate estimator and ratio override
# ============================================================================

from dataclasses import dataclass

from .coefficients import RATIO_ONE, clamp_ratio

POSITION_BITS = 44
POSITION_MASK = (1 << POSITION_BITS) - 1
STAMP_MASK = 0xFFFFFFFF
ACQUIRE_LIMIT = 8 << 28
LOCK_LIMIT = 1 << 24
UNLOCK_LIMIT = 1 << 27
FILTER_SHIFT = 6
LOCK_TICKS = 64
GAINS_ACQUIRE = (6, 14)
GAINS_LOCKED = (10, 22)


def signed_position(value):
    value &= POSITION_MASK
    return value - (1 << POSITION_BITS) if value >> (POSITION_BITS - 1) else value


@dataclass
class RateEstimator:
    ratio: int = RATIO_ONE
    position: int = 0
    period: int = 0
    last_stamp: int = 0
    fresh: bool = True
    input_stamp: int = 0
    acquired: bool = False
    lock: bool = False
    quiet_ticks: int = 0
    override: bool = False
    override_ratio: int = RATIO_ONE
    override_phase: int = 0
    override_started: bool = False
    error: int = 0
    filtered: int = 0
    lock_limit: int = LOCK_LIMIT

    # ------------------------------------------------------------------------
    # Input side
    # ------------------------------------------------------------------------

    def flush(self):
        self.fresh = True
        self.acquired = False
        self.lock = False
        self.quiet_ticks = 0

    def input_frame(self, stamp):
        interval = ((stamp - self.last_stamp) & STAMP_MASK) << 8
        if self.fresh:
            self.period = interval
            self.fresh = False
        else:
            self.period += (interval - self.period) >> 5
        self.last_stamp = stamp
        self.input_stamp = stamp

    # ------------------------------------------------------------------------
    # Output tick
    # ------------------------------------------------------------------------

    def measured(self, stamp, newest):
        cycles = max(self.period >> 8, 1)
        elapsed = min((stamp - self.input_stamp) & STAMP_MASK, cycles)
        fraction = min((elapsed << 16) // cycles, 0xFFFF)
        return ((newest << 28) + (fraction << 12)) & POSITION_MASK

    def tick(self, stamp, newest, distance):
        """Update ratio and position for the frame that this tick starts."""
        if self.override:
            return self._tick_override(newest, distance)

        target = (self.measured(stamp, newest) - (distance << 28)) & POSITION_MASK
        error = signed_position(target - self.position)
        self.error = error
        if not self.acquired or abs(error) >= ACQUIRE_LIMIT:
            self.position = target
            self.acquired = True
            self.lock = False
            self.quiet_ticks = 0
            self.filtered = 0
            return self.ratio, self.position

        proportional, integral = GAINS_LOCKED if self.lock else GAINS_ACQUIRE
        self.ratio = clamp_ratio(self.ratio + (error >> integral))
        self.position = (self.position + self.ratio + (error >> proportional)) & POSITION_MASK

        # Lock is judged on the filtered error, because line-bunched packets
        # make the raw error jitter by about 0.2 sample from tick to tick.
        self.filtered += (error - self.filtered) >> FILTER_SHIFT
        if abs(self.filtered) >= UNLOCK_LIMIT:
            self.lock = False
            self.quiet_ticks = 0
        elif abs(self.filtered) < self.lock_limit:
            self.quiet_ticks += 1
            if self.quiet_ticks >= LOCK_TICKS:
                self.lock = True
        else:
            self.quiet_ticks = 0
        return self.ratio, self.position

    def _tick_override(self, newest, distance):
        self.ratio = clamp_ratio(self.override_ratio)
        self.lock = False
        if not self.override_started:
            self.override_started = True
            self.position = self._centred(newest, distance, self.override_phase)
        else:
            self.position = (self.position + self.ratio) & POSITION_MASK
        return self.ratio, self.position

    # ------------------------------------------------------------------------
    # Re-centre after a failed window check
    # ------------------------------------------------------------------------

    @staticmethod
    def _centred(newest, distance, fraction):
        return ((((newest - distance) & 0xFFFF) << 28) | (fraction & 0xFFFFFFF))

    def recentre(self, newest, distance):
        if self.override:
            self.position = self._centred(newest, distance, self.override_phase)
        else:
            self.position = self._centred(newest, distance, self.position)
            self.acquired = False
            self.lock = False
            self.quiet_ticks = 0
