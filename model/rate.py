# ============================================================================
# rate.py
# Input timeline, rate loop and ratio override
# ============================================================================

from dataclasses import dataclass, field

from .coefficients import RATIO_MAX, RATIO_MIN, RATIO_ONE, clamp_ratio, tap_plan
from .history import ring_length
from .scheduler import recentre_distance

STAMP_MASK = 0xFFFF_FFFF
INDEX_MASK = 0xFFFF
POSITION_BITS = 44
POSITION_MASK = (1 << POSITION_BITS) - 1
LINE_BITS = 48
LINE_MASK = (1 << LINE_BITS) - 1

# Input timeline
TAKE_SPACING = 3
SEEN_AFTER = 3
MEASURE_FRAMES_LOG2 = 6
MEASURE_MASK = (1 << MEASURE_FRAMES_LOG2) - 1
SPAN_LIMIT = 1 << 22
PERIOD_MIN = 1 << 24
PERIOD_MAX = (1 << 40) - 1
GEAR_LAST = 9
GEAR_LOCK = 8
PHASE_SHIFT_BASE = 3
DWELL_BASE = 5
INPUT_FILTER_SHIFT = 6
RESTART_SHIFT = 4
SLIP_SHIFT = 10
JITTER_START_SHIFT = 11
CLEAN_SHIFT = 13
ELAPSED_SAMPLES = 8
IDLE_MAX = (1 << 20) - 1
STOPPED_SHIFT = 5

# Output loop
TICK_BLOCK = 16
TICK_SPAN_RESET = TICK_BLOCK * 1197
TICK_SPAN_MAX = (1 << 20) - 1
RATIO_EXTRA = 16
ACQUIRE_LIMIT = 8 << 28
LOCK_LIMIT = 1 << 24
UNLOCK_LIMIT = 1 << 27
FILTER_SHIFT = 6
LOCK_TICKS = 64
GAINS = (6, 14)

EMPTY, MEASURE, RUN = range(3)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_position(value):
    return signed(value, POSITION_BITS)


@dataclass
class RateEstimator:
    ratio: int = RATIO_ONE
    ratio_ext: int = RATIO_ONE << RATIO_EXTRA
    position: int = 0
    frame_position: int = 0
    acquired: bool = False
    acquisitions: int = 0
    lock: bool = False
    quiet_ticks: int = 0
    error: int = 0
    filtered: int = 0
    override: bool = False
    override_ratio: int = RATIO_ONE
    override_phase: int = 0
    override_started: bool = False
    tick_span: int = TICK_SPAN_RESET
    block_cycles: int = 0
    block_ticks: int = 0
    last_tick: int = None
    span_valid: bool = False
    stopped: bool = False
    loop_distance: int = 0

    # Input timeline, Q32.16 line stamp and Q16.24 period
    stage: int = EMPTY
    line: int = 0
    period: int = PERIOD_MIN
    line_index: int = 0
    frame_count: int = 0
    gear: int = 0
    dwell: int = 0
    input_error: int = 0
    input_filtered: int = 0
    jitter: int = 0
    frame_taken: bool = False
    last_index: int = INDEX_MASK
    last_take: int = None
    last_taken: int = None
    pending: list = field(default_factory=list)

    # ------------------------------------------------------------------------
    # Input frames
    # ------------------------------------------------------------------------

    def flush(self):
        self.stage = EMPTY
        self.frame_taken = False
        self.pending.clear()
        self.last_take = None
        self.acquired = False
        self.lock = False
        self.quiet_ticks = 0

    def input_frame(self, stamp, index=None, late=False):
        """Report a completed input frame at clk_core count stamp.

        A late frame closed at a later packet than its own last one.
        """
        # The hardware takes a frame every third cycle at most and a tick sees
        # it three cycles after it is taken, so frames wait here for the first
        # tick that sees them.
        if index is None:
            index = (self.last_index + 1) & INDEX_MASK
        self.last_index = index
        take = stamp & STAMP_MASK
        if self.last_take is not None:
            gap = signed(take - self.last_take, 32)
            if gap < TAKE_SPACING:
                take = (self.last_take + TAKE_SPACING) & STAMP_MASK
        self.last_take = take
        self.pending.append((take, index, late))

    def _take_seen(self, stamp):
        while self.pending and signed(stamp - self.pending[0][0], 32) >= SEEN_AFTER:
            take, index, late = self.pending.pop(0)
            self.last_taken = take
            self._timeline(take, index, late)

    def idle(self, stamp):
        """Cycles since the last frame taken before stamp, saturating."""
        last = self.last_taken
        for take, _, _ in self.pending:
            if signed(stamp - take, 32) > 0:
                last = take
        if last is None:
            return min(stamp, IDLE_MAX)
        return min((stamp - last) & STAMP_MASK, IDLE_MAX)

    def _timeline(self, stamp, index, late=False):
        # A late frame's stamp can lie up to one period after its packets,
        # so it never starts or ends a measurement
        stamp16 = stamp << 16
        self.frame_taken = True
        if self.stage == EMPTY:
            if not late:
                self.line_index = index
                self._measure_from(stamp16)
            return

        self.line_index = (self.line_index + 1) & INDEX_MASK
        if self.stage == MEASURE:
            self.frame_count = (self.frame_count + 1) & MEASURE_MASK
            if late:
                self.stage = EMPTY
            if late or self.frame_count:
                return
            span = (stamp - (self.line >> 16)) & STAMP_MASK
            if span >= SPAN_LIMIT:
                self._measure_from(stamp16)
                return
            self.period = span << (24 - MEASURE_FRAMES_LOG2)
            self.line = stamp16
            self.stage = RUN
            self.gear = 0
            self.dwell = 0
            self.input_filtered = 0
            self.jitter = self.period >> JITTER_START_SHIFT
            return

        predicted = (self.line + (self.period >> 8)) & LINE_MASK
        error = signed(stamp16 - predicted, LINE_BITS)
        self.input_error = error
        if abs(error) >= self.period >> RESTART_SHIFT:
            self._measure_from(stamp16)
            if late:
                self.stage = EMPTY
            return

        # Slip and noise checks on the filters before this frame's update
        slipped = (self.gear >= GEAR_LOCK
                   and abs(self.input_filtered) >= self.period >> SLIP_SHIFT)
        noisy = not self.clean() and abs(self.input_filtered) < self.jitter >> 1

        phase_shift = self.gear + PHASE_SHIFT_BASE
        self.line = (predicted + (error >> phase_shift)) & LINE_MASK
        period = self.period + (error >> (2 * self.gear))
        self.period = min(max(period, PERIOD_MIN), PERIOD_MAX)
        self.input_filtered += (error - self.input_filtered) >> INPUT_FILTER_SHIFT
        self.jitter += (abs(error) - self.jitter) >> INPUT_FILTER_SHIFT

        # Only stamp jitter needs the narrow gears. A clean source keeps its
        # gear, and so does a biased error, which is a rate change to follow.
        if slipped:
            self.gear = 0
            self.dwell = 0
        elif self.gear < GEAR_LAST:
            self.dwell += 1
            if self.dwell == 1 << (self.gear + DWELL_BASE):
                self.gear += noisy
                self.dwell = 0

    def clean(self):
        return self.jitter < self.period >> CLEAN_SHIFT

    def _measure_from(self, stamp16):
        self.stage = MEASURE
        self.line = stamp16
        self.frame_count = 0
        self.gear = 0

    # ------------------------------------------------------------------------
    # Output tick
    # ------------------------------------------------------------------------

    def elapsed(self, stamp):
        """Time from the newest line stamp to stamp, Q.8 cycles."""
        return signed(((stamp & STAMP_MASK) << 16) - self.line, LINE_BITS) >> 8

    def measured(self, stamp):
        elapsed = self.elapsed(stamp)
        period8 = self.period >> 16
        if abs(elapsed) >= ELAPSED_SAMPLES * period8:
            fraction = (1 << 19) - 1
        else:
            fraction = (abs(elapsed) << 16) // period8
        if elapsed < 0:
            fraction = -fraction
        return ((self.line_index << 28) + (fraction << 12)) & POSITION_MASK

    def measured_ratio(self):
        """R from the last 16 tick periods and the input period, for acquisition."""
        period8 = self.period >> 16
        if self.tick_span << 1 >= period8:
            return RATIO_MAX
        return clamp_ratio((self.tick_span << 32) // period8)

    def tick(self, stamp, newest, distance, channels):
        """Update R and t at a tick and return them for the next frame."""
        stamp &= STAMP_MASK
        self._take_seen(stamp)

        # A saturating count cannot wrap back below the limit as a stamp
        # difference does after 2^31 cycles. Outside override the frame of
        # the tick that completes the first block is still muted.
        self.stopped = ((self.frame_taken
                         and self.idle(stamp) << STOPPED_SHIFT >= self.period >> 16)
                        or not (self.span_valid or self.override))

        if self.last_tick is not None:
            interval = (stamp - self.last_tick) & STAMP_MASK
            self.block_cycles = min(self.block_cycles + interval, TICK_SPAN_MAX)
            self.block_ticks += 1
            if self.block_ticks == TICK_BLOCK:
                self.tick_span = self.block_cycles
                self.span_valid = True
                self.block_cycles = 0
                self.block_ticks = 0
        self.last_tick = stamp

        self.frame_position = self.position
        if self.override:
            return self._tick_override(newest, distance)
        if self.override_started:
            self.override_started = False
            self.acquired = False

        if self.stage != RUN or not self.span_valid:
            self.error = 0
            self.lock = False
            self.quiet_ticks = 0
            if not self.span_valid:
                self.acquired = False
            self.position = (self.position + self.ratio) & POSITION_MASK
            return self.ratio, self.position

        measured = self.measured(stamp)
        target = (measured - (self.loop_distance << 28)) & POSITION_MASK
        error = signed_position(target - self.position)
        self.error = error
        if not self.acquired or abs(error) >= ACQUIRE_LIMIT:
            # The frame of the next tick uses this t, so it is placed one
            # step ahead, and the distance comes from the new R.
            self.ratio = self.measured_ratio()
            self.ratio_ext = self.ratio << RATIO_EXTRA
            self.loop_distance = self.distance_of(self.ratio, channels)
            target = (measured - (self.loop_distance << 28)) & POSITION_MASK
            self.position = (target + self.ratio) & POSITION_MASK
            self.acquisitions += 1
            self.acquired = True
            self.lock = False
            self.quiet_ticks = 0
            self.filtered = 0
            return self.ratio, self.position

        proportional, integral = GAINS
        ratio_ext = self.ratio_ext + ((error << RATIO_EXTRA) >> integral)
        self.ratio_ext = min(max(ratio_ext, RATIO_MIN << RATIO_EXTRA),
                             RATIO_MAX << RATIO_EXTRA)
        self.ratio = self.ratio_ext >> RATIO_EXTRA
        self.position = (self.position + self.ratio + (error >> proportional)) & POSITION_MASK

        self.filtered += (error - self.filtered) >> FILTER_SHIFT
        if abs(self.filtered) >= UNLOCK_LIMIT or (self.gear < GEAR_LOCK and not self.clean()):
            self.lock = False
            self.quiet_ticks = 0
        elif abs(self.filtered) < LOCK_LIMIT:
            self.quiet_ticks = min(self.quiet_ticks + 1, LOCK_TICKS)
            if self.quiet_ticks == LOCK_TICKS:
                self.lock = True
        else:
            self.quiet_ticks = 0
        return self.ratio, self.position

    @staticmethod
    def distance_of(ratio, channels):
        return recentre_distance(ring_length(max(channels, 1)), tap_plan(ratio).taps)

    def _tick_override(self, newest, distance):
        self.ratio = clamp_ratio(self.override_ratio)
        self.ratio_ext = self.ratio << RATIO_EXTRA
        self.lock = False
        self.quiet_ticks = 0
        if not self.override_started:
            self.override_started = True
            self.position = self._centred(newest, distance, self.override_phase)
        else:
            self.position = (self.position + self.ratio) & POSITION_MASK
        return self.ratio, self.position

    # ------------------------------------------------------------------------
    # Output-path reset
    # ------------------------------------------------------------------------

    def output_reset(self):
        """The output rate may change, so the tick period is measured again."""
        self.last_tick = None
        self.block_cycles = 0
        self.block_ticks = 0
        self.span_valid = False

    # ------------------------------------------------------------------------
    # Re-centre after a failed window check
    # ------------------------------------------------------------------------

    @staticmethod
    def _centred(newest, distance, fraction):
        return (((newest - distance) & INDEX_MASK) << 28) | (fraction & 0xFFF_FFFF)

    def recentre(self, newest, distance):
        """Replace t after the tick whose frame failed the window check."""
        if self.override:
            self.position = self._centred(newest, distance, self.override_phase)
        else:
            self.position = self._centred(newest, distance, self.frame_position)
            self.acquired = False
            self.lock = False
            self.quiet_ticks = 0
