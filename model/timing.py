# =============================================================================
# timing.py : time bounds of link, SPI and lane events
# =============================================================================

# The model is not cycle-accurate. It keeps, for every event whose order matters,
# an earliest and a latest time in ns, and a case is rejected (CaseError) or a
# field masked where two such intervals overlap.

import math
import weakref
from collections import deque
from dataclasses import dataclass

# Core clock period of the 117.6 MHz grade, which a model takes unless given another
CLK_NS     = 8.5
LINK_NS    = 20.0
SCLK_NS    = 100.0
SLOTS      = 10
BRANCH_CYCLES = 200
INF        = math.inf

# Slack of the latest times, in core cycles
ISSUE_SLACK    = 12
READY_SLACK    = 40
SELECT_SLACK   = 140
WALK_CYCLES    = 64
FORM_SLACK     = 40

# Earliest last sample fetch of a branch after its issue, in core cycles
RELEASE_EARLY  = 120

# Link record and END processing, ns after the last byte's cycle starts
END_EARLY      = 20.0
END_LATE       = 20.0 + 800.0
RECORD_EARLY   = 20.0
RECORD_LATE    = 20.0 + 400.0

# MBIST run length in core cycles
MBIST_SHORTEST = 5120
MBIST_LONGEST  = 6000 + 20

# Core cycles from the start register to the fall of MBIST_BUSY when the start
# write's edge 40 is known: 5,130 in release 2.0, with four cycles of margin on
# each side for a change of the guard or drain cycles
MBIST_RUN_EARLY = 5126
MBIST_RUN_LATE  = 5134


@dataclass(eq=False)
class Span:
    lo: float
    hi: float

    def before(self, other):
        return self.hi < other.lo

    def after(self, other):
        return self.lo > other.hi

    def overlaps(self, other):
        return not self.before(other) and not self.after(other)


class Timeline:
    """Owns every span, so that all of them move together when the origin moves."""

    def __init__(self):
        self.spans = weakref.WeakSet()

    def span(self, lo, hi=None):
        created = Span(lo, lo if hi is None else hi)
        self.spans.add(created)
        return created

    def reanchor(self, now):
        """Makes 'now' the new exact origin. An old span becomes the time between it and now."""
        now_lo, now_hi = now.lo, now.hi
        for item in self.spans:
            if item.lo != -INF and item.lo != INF:
                item.lo -= now_hi
            if item.hi != INF and item.hi != -INF:
                item.hi -= now_lo



@dataclass
class WindowTiming:
    channel:   int
    bank:      int
    close:     Span
    release:   Span
    seldone:   Span
    formed:    Span
    pins:      Span


class LaneTiming:
    """Earliest and latest issue of every branch, in queue order."""

    def __init__(self, timeline, survivors, clk_ns=CLK_NS):
        self.timeline = timeline
        self.survivors = survivors
        self.clk_ns = clk_ns
        self.sets = 4 if survivors == 4 else 3
        self.reset()

    def reset(self):
        self.issues = deque(maxlen=SLOTS)
        self.recent = deque(maxlen=self.sets)
        self.last_by_channel = {}
        self.last_issue = None
        self.last_pins = None
        self.last_formed = None
        self.windows = []

    def push(self, channel, bank, branches, close, walk):
        tl = self.timeline
        clk = self.clk_ns

        ready_lo = close.lo
        ready_hi = close.hi + READY_SLACK * clk
        previous = self.last_by_channel.get(channel)
        if previous is not None:
            ready_lo = max(ready_lo, previous.seldone.lo)
            ready_hi = max(ready_hi, previous.seldone.hi + READY_SLACK * clk)
        # A tag is freed when its window's command has been formed
        if len(self.recent) == self.sets:
            ready_lo = max(ready_lo, self.recent[0].formed.lo)
            ready_hi = max(ready_hi, self.recent[0].formed.hi + READY_SLACK * clk)
        if self.last_issue is not None:
            ready_lo = max(ready_lo, self.last_issue.lo + clk)
            ready_hi = max(ready_hi, self.last_issue.hi + clk)

        for _ in range(branches):
            issue_lo, issue_hi = ready_lo, ready_hi
            if len(self.issues) == SLOTS:
                oldest = self.issues[0]
                issue_lo = max(issue_lo, oldest.lo + BRANCH_CYCLES * clk)
                issue_hi = max(issue_hi, oldest.hi + BRANCH_CYCLES * clk)
            issue_hi += ISSUE_SLACK * clk
            issue = tl.span(issue_lo, issue_hi)
            self.issues.append(issue)
            self.last_issue = issue
            ready_lo = issue_lo + clk
            ready_hi = issue_hi + clk

        last = self.last_issue
        release = tl.span(last.lo + RELEASE_EARLY * clk, last.hi + BRANCH_CYCLES * clk)
        seldone = tl.span(last.lo + BRANCH_CYCLES * clk,
                          last.hi + (BRANCH_CYCLES + 2 * self.survivors + SELECT_SLACK) * clk)
        formed_lo = seldone.lo + (WALK_CYCLES * clk if walk else 0)
        formed_hi = seldone.hi + (WALK_CYCLES + FORM_SLACK) * clk
        if self.last_formed is not None:
            formed_hi = max(formed_hi, self.last_formed.hi + (WALK_CYCLES + FORM_SLACK) * clk)
        formed = tl.span(formed_lo, formed_hi)
        pins_lo = formed_lo + 2 * LINK_NS + 12 * LINK_NS
        pins_hi = formed_hi + 6 * LINK_NS + 13 * LINK_NS
        if self.last_pins is not None:
            pins_hi = max(pins_hi, self.last_pins.hi + 14 * LINK_NS)
        pins = tl.span(pins_lo, pins_hi)

        window = WindowTiming(channel, bank, close, release, seldone, formed, pins)
        self.last_by_channel[channel] = window
        self.recent.append(window)
        self.last_formed = formed
        self.last_pins = pins
        self.windows.append(window)
        return window

    def idle(self, when, done_of):
        """LANE_IDLE over the span 'when': True, False or None."""
        busy = False
        unknown = False
        for window in self.windows:
            done = done_of(window)
            if window.close.hi <= when.lo and window.seldone.lo >= when.hi:
                busy = True
            if not (done.hi < when.lo or window.close.lo > when.hi):
                unknown = True
        if busy:
            return False
        return None if unknown else True

    def bank_busy(self, when, bank):
        """SHADOW_BUSY for a bank over the span 'when': True, False or None."""
        unknown = False
        for window in self.windows:
            if window.bank != bank:
                continue
            if window.close.hi <= when.lo and window.seldone.lo >= when.hi:
                return True
            if not (window.seldone.hi < when.lo or window.close.lo > when.hi):
                unknown = True
        return None if unknown else False

    def prune(self, now):
        """Forgets windows that are certainly finished before now."""
        self.windows = [w for w in self.windows if not (w.pins.hi < now and w.seldone.hi < now)]
