# =============================================================================
# tracker.py : window rules, lane arithmetic, selection and traceback
# =============================================================================

import math
from dataclasses import dataclass, field

CHANNELS      = 32
EPOCHS        = 20
TRACE_DEPTH   = 32
MASK32        = 0xFFFFFFFF
METRIC_LOW    = -(1 << 26)
METRIC_HIGH   = (1 << 26) - 1

SINE = [round(8191 * math.sin(math.pi * j / 512)) for j in range(257)]
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


class CaseError(Exception):
    """The stimulus leaves an outcome to timing that the case must not depend on."""


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# =============================================================================
# Lane arithmetic
# =============================================================================

def sin_cos(phase):
    a = (phase >> 22) & 0x3FF
    q = a >> 8
    k = a & 0xFF
    if q == 0:
        return SINE[k], SINE[256 - k]
    if q == 1:
        return SINE[256 - k], -SINE[k]
    if q == 2:
        return -SINE[k], -SINE[256 - k]
    return -SINE[256 - k], SINE[k]


def rotate(i, q, phase):
    s, c = sin_cos(phase)
    rotated_i = sat((i * c + q * s + 4096) >> 13, 16)
    rotated_q = sat((q * c - i * s + 4096) >> 13, 16)
    return rotated_i, rotated_q


def cordic(x, y):
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    z &= 0xFFFF
    return z - 0x10000 if z & 0x8000 else z


@dataclass
class Context:
    phase:   int = 0
    freq:    int = 0
    rate:    int = 0
    metric:  int = 0
    history: int = 0


def update(ctx, sample, h, coast, u, elapsed, gains):
    """One epoch update of a branch, in place. A coasted update uses neither the
    sample nor the error, so its samples may be missing."""
    rotated_i = error = 0
    if not coast:
        rotated_i, rotated_q = rotate(sample[0], sample[1], ctx.phase)
        if h:
            rotated_i = sat(-rotated_i, 16)
            rotated_q = sat(-rotated_q, 16)
        error = cordic(rotated_i, rotated_q)

    k1, k2, k3 = (0, 0, 0) if coast else gains
    step_phase = error * k1
    step_freq = (error * k2) >> 8
    step_rate = (error * k3) >> 16

    phase_upd = (ctx.phase + step_phase) & MASK32
    freq_upd = (ctx.freq + step_freq) & MASK32
    rate_upd = (ctx.rate + step_rate) & MASK32
    if not coast:
        ctx.metric = sat(ctx.metric + rotated_i, 27)

    if not coast or u < elapsed:
        ctx.phase = (phase_upd + freq_upd) & MASK32
        ctx.freq = (freq_upd + rate_upd) & MASK32
        ctx.rate = rate_upd
    else:
        ctx.phase = phase_upd
        ctx.freq = freq_upd
        ctx.rate = rate_upd


def run_branch(parent, samples, h, coast, elapsed, gains):
    ctx = Context(parent.phase, parent.freq, parent.rate, parent.metric, parent.history)
    for u in range(EPOCHS):
        update(ctx, samples[u], h, coast, u, elapsed, gains)
    ctx.history = ((parent.history << 1) | (1 if coast else 0)) & MASK32
    return ctx


# =============================================================================
# Kept set
# =============================================================================

def select_full(results, survivors):
    """results[b] is the finished context of branch b, in order of b.
    Returns (entries, best) where entries[n] = (branch, context)."""
    entries = []
    for branch, ctx in enumerate(results):
        if len(entries) < survivors:
            entries.append((branch, ctx))
            continue
        worst = 0
        for n in range(1, survivors):
            metric, number = entries[n][1].metric, entries[n][0]
            worst_metric, worst_number = entries[worst][1].metric, entries[worst][0]
            if metric < worst_metric or (metric == worst_metric and number > worst_number):
                worst = n
        if ctx.metric > entries[worst][1].metric:
            entries[worst] = (branch, ctx)

    best = 0
    for n in range(1, survivors):
        metric, number = entries[n][1].metric, entries[n][0]
        best_metric, best_number = entries[best][1].metric, entries[best][0]
        if metric > best_metric or (metric == best_metric and number < best_number):
            best = n
    return entries, best


def worst_entry(kept, word):
    """Index of the lowest metric of a final kept set, ties to the highest branch
    number (the nibble of the decision word), as the kept set finds its worst entry"""
    worst = 0
    for n in range(1, len(kept)):
        branch, worst_branch = (word >> (4 * n)) & 0xF, (word >> (4 * worst)) & 0xF
        if kept[n].metric < kept[worst].metric or (kept[n].metric == kept[worst].metric and branch > worst_branch):
            worst = n
    return worst


def normalize(contexts, best):
    top = contexts[best].metric
    for ctx in contexts:
        ctx.metric = sat(ctx.metric - top, 27)


def start_state(survivors):
    return [Context(metric=0 if n == 0 else METRIC_LOW) for n in range(survivors)]


# =============================================================================
# Channel track: contexts, traceback and commands
# =============================================================================

@dataclass
class Outcome:
    best:        Context
    bit:         int
    bit_valid:   int
    bit_erased:  int
    word:        int
    best_index:  int
    walk:        tuple = ()     # survivor index whose nibble each walk step takes, step 0 first
    worst_index: int = 0        # lowest metric of the kept set, ties to the highest branch


class ChannelTrack:
    def __init__(self, survivors):
        self.survivors = survivors
        self.contexts = start_state(survivors)
        self.words = [0] * TRACE_DEPTH
        self.trace = 0
        self.processed = 0

    def process(self, samples, coast, fresh, elapsed, gains):
        survivors = self.survivors
        if fresh:
            self.contexts = start_state(survivors)
            self.processed = 0
        parents = self.contexts

        if coast:
            kept = [run_branch(parents[n], samples, 0, True, elapsed, gains) for n in range(survivors)]
            best = 0
            for n in range(1, survivors):
                if kept[n].metric > kept[best].metric:
                    best = n
            word = 0
            for n in range(survivors):
                word |= (n << 1) << (4 * n)
        else:
            results = [run_branch(parents[b >> 1], samples, b & 1, False, elapsed, gains)
                       for b in range(2 * survivors)]
            entries, best = select_full(results, survivors)
            kept = [ctx for _, ctx in entries]
            word = 0
            for n, (branch, _) in enumerate(entries):
                word |= branch << (4 * n)

        worst = worst_entry(kept, word)
        normalize(kept, best)
        self.contexts = kept
        self.trace = (self.trace + 1) % TRACE_DEPTH
        self.words[self.trace] = word
        self.processed = min(self.processed + 1, TRACE_DEPTH)

        bit = bit_valid = bit_erased = 0
        walk = []
        if self.processed >= TRACE_DEPTH:
            s = best
            for step in range(TRACE_DEPTH):
                walk.append(s)
                nibble = (self.words[(self.trace - step) % TRACE_DEPTH] >> (4 * s)) & 0xF
                bit = nibble & 1
                s = nibble >> 1
            bit_valid = 1
            bit_erased = (kept[best].history >> 31) & 1
        return Outcome(kept[best], bit, bit_valid, bit_erased, word, best, tuple(walk), worst)


# =============================================================================
# Window buffer
# =============================================================================

@dataclass
class Entry:
    channel:  int
    side:     int
    coast:    bool
    overrun:  object        # True, False or None when the drop races the side release
    fresh:    bool
    elapsed:  int
    samples:  list = field(default_factory=list)


class ChannelWindow:
    def __init__(self):
        self.active = False
        self.count = 0
        self.side = 0
        self.damaged = False
        self.overrun = False
        self.fresh = False
        self.dropped = False
        self.samples = [None] * EPOCHS
        self.written = [False] * EPOCHS

    def open(self, count, damaged, fresh):
        self.count = count
        self.damaged = damaged
        self.overrun = False
        self.fresh = fresh
        self.samples = [None] * EPOCHS
        self.written = [False] * EPOCHS


def merge_drop(old, new):
    if old is True or new is True:
        return True
    if old is None or new is None:
        return None
    return False


class WindowBuffer:
    def __init__(self):
        self.channels = [ChannelWindow() for _ in range(CHANNELS)]
        self.last_epoch = 0
        self.epoch_valid = False
        self.overruns = []

    def sample(self, channel, value, held):
        """A SAMPLE record. held is True, False or None (unknown)."""
        window = self.channels[channel]
        if held is True:
            window.dropped = merge_drop(window.dropped, True)
            return
        if held is None:
            window.dropped = merge_drop(window.dropped, None)
        position = window.count
        window.samples[position] = value
        window.written[position] = True

    def _apply_drop(self, window):
        """Charges this frame's dropped sample to the window that holds it."""
        dropped = window.dropped
        if dropped is True:
            window.damaged = True
            window.overrun = True
        elif dropped is None:
            window.overrun = merge_drop(window.overrun, None)
        window.dropped = False
        self.overruns.append(dropped)

    def _close(self, channel, window, elapsed, damaged, closes):
        """Queues the window and returns True, or discards it when its side is
        still held, since a queued window would be the channel's third."""
        if self.side_held(channel, window.side):
            self.overruns.append(True)
            return False
        overrun = window.overrun
        if not damaged and overrun is None:
            raise CaseError(f'channel {channel}: a racing drop decides whether the window is coasted')
        if not damaged:
            assert all(window.written), f'channel {channel}: good window with a missing sample'
        closes.append(Entry(channel, window.side, damaged, overrun, window.fresh, elapsed,
                            list(window.samples)))
        window.side ^= 1
        return True

    @staticmethod
    def _restart(window):
        """After a discarded close, the next window starts from the start state."""
        window.damaged = True
        window.overrun = True
        window.fresh = True

    def frame_end(self, good, epoch, active_mask, close_mask, side_held=None):
        """Returns (closes, gap) for one END record. self.overruns lists the drops
        charged to windows in this frame (True, or None where the drop races) and
        the discarded closes. side_held(channel, side) tells whether the lane
        still holds a side at this frame end."""
        closes = []
        self.overruns = []
        self.side_held = side_held or (lambda channel, side: False)
        if good:
            delta = ((epoch - self.last_epoch) & 0xFFFF) if self.epoch_valid else 1
            gap = self.epoch_valid and delta != 1
            self.last_epoch = epoch
            self.epoch_valid = True
        else:
            if not self.epoch_valid:
                for window in self.channels:
                    window.dropped = False
                return closes, False
            self.last_epoch = (self.last_epoch + 1) & 0xFFFF
            delta = 1
            gap = False

        for channel, window in enumerate(self.channels):
            active = (active_mask >> channel) & 1 if good else window.active
            close = (close_mask >> channel) & 1 if good else 0

            if not active:
                if window.active:
                    window.active = False
                    window.open(0, False, False)
                window.dropped = False
                continue

            if not window.active:
                # The sample of this frame went to position 0 before the header was trusted
                window.kept_sample = window.samples[0]
                window.kept_written = window.written[0]
                window.active = True
                window.open(1, False, True)
                window.samples, window.written = self._position_zero(window)
                self._apply_drop(window)
                if close:
                    queued = self._close(channel, window, 1, True, closes)
                    window.open(0, False, False)
                    if not queued:
                        self._restart(window)
                continue

            if good and (delta == 0 or delta > 63):
                reach = 64
            else:
                reach = window.count + delta

            if reach <= 20:
                window.count = reach
                if delta > 1 or not good:
                    window.damaged = True
                self._apply_drop(window)
                if close or reach == 20:
                    damaged = window.damaged or (close and reach < 20) or (not close and reach == 20)
                    queued = self._close(channel, window, reach, damaged, closes)
                    window.open(0, False, False)
                    if not queued:
                        self._restart(window)
            elif reach <= 39:
                self._apply_drop(window)
                queued = self._close(channel, window, 20, True, closes)
                window.open(reach - 20, True, False)
                if not queued:
                    self._restart(window)
            else:
                self._apply_drop(window)
                queued = self._close(channel, window, 20, True, closes)
                window.open(1, True, True)
                if not queued:
                    self._restart(window)
        return closes, gap

    @staticmethod
    def _position_zero(window):
        samples = [None] * EPOCHS
        written = [False] * EPOCHS
        samples[0] = window.kept_sample
        written[0] = window.kept_written
        return samples, written

    def restart(self):
        for window in self.channels:
            window.__init__()
        self.epoch_valid = False
