# =============================================================================
# registers.py : register map, gain banks and status bits
# =============================================================================

# Chip in ID bits 31:16, base layer revision in bits 15:8: 4 from revision 4.0
# (Baryte-TRK and Baryte-TRK8), 5 for Baryte-TRK-C. The field is an option of
# the part, as SURVIVORS is.
ID_CHIP        = 0x42540000
BASE_LAYERS    = 4

# Metal revision in ID bits 7:4, restarting at 0 with each base layer revision
METAL_REVISION = 0

ADDR_ID        = 0x00
ADDR_CONTROL   = 0x01
ADDR_ACTION    = 0x02
ADDR_STATUS    = 0x03
ADDR_IRQ_MASK  = 0x04
ADDR_MBIST     = 0x05
ADDR_FRAMES    = 0x06
ADDR_CLASS_LO  = 0x08
ADDR_CLASS_HI  = 0x09
ADDR_GAIN      = 0x10

# STATUS sticky bits
CRC_ERROR           = 0
OVERRUN             = 1
EPOCH_GAP           = 2
MBIST_REFUSED       = 3
MBIST_DONE          = 4
GAIN_WRITE_DROPPED  = 5
COMMAND_DROPPED     = 6
STICKY_BITS         = 7

# STATUS state bits
MBIST_BUSY_BIT   = 16
LANE_IDLE_BIT    = 17
SHADOW_BUSY_BIT  = 18
ACTIVE_BANK_BIT  = 19

MBIST_PASS       = 0x10000

GAIN_RESET = [
    [0x1000, 0x0200, 0x0010],
    [0x2000, 0x0400, 0x0020],
    [0x3000, 0x0800, 0x0040],
    [0x4000, 0x1000, 0x0080],
]


def id_value(survivors, revision=METAL_REVISION, base_layers=BASE_LAYERS):
    """ID: bits 31:16 0x4254, bits 15:8 the base layer revision, bits 7:4 the metal
    revision, bits 3:0 SURVIVORS."""
    return ID_CHIP | (base_layers << 8) | (revision << 4) | survivors


def gain_address(cls, g):
    return ADDR_GAIN + 4 * cls + g


def decode_gain(addr):
    """(class, g) for a GAIN address, None for an unlisted one."""
    if ADDR_GAIN <= addr < ADDR_GAIN + 16 and (addr & 3) != 3:
        return (addr - ADDR_GAIN) >> 2, addr & 3
    return None


def differing_bits(values):
    values = list(values)
    mask = 0
    for value in values[1:]:
        mask |= value ^ values[0]
    return mask


class ValueLog:
    """A value changed by actions at uncertain times. An optional action may not happen."""

    def __init__(self, timeline, base):
        self.timeline = timeline
        self.base = base
        self.actions = []

    def act(self, span, value, optional=False):
        self.actions.append((span, value, optional))

    def possible(self, when):
        before = [a for a in self.actions if a[0].lo <= when.hi]
        certain = [a for a in before if not a[2] and a[0].hi < when.lo]
        values = set()
        for action in before:
            span = action[0]
            if any(other is not action and other[0].lo > span.hi for other in certain):
                continue
            values.add(action[1])
        if not certain:
            values.add(self.base)
        return values

    def prune(self, now):
        """Drops actions that can no longer be the last one before a read after now."""
        certain = [a for a in self.actions if not a[2] and a[0].hi < now]
        kept = [a for a in self.actions
                if not any(o is not a and o[0].lo > a[0].hi for o in certain)]
        self.actions = kept


class Counter:
    """A wrapping 16-bit count with increments at uncertain times."""

    def __init__(self):
        self.base = 0
        self.pending = []

    def add(self, span):
        self.pending.append(span)

    def possible(self, when):
        low = self.base + sum(1 for s in self.pending if s.hi < when.lo)
        high = self.base + sum(1 for s in self.pending if s.lo <= when.hi)
        return {value & 0xFFFF for value in range(low, high + 1)}

    def prune(self, now):
        done = [s for s in self.pending if s.hi < now]
        self.base += len(done)
        self.pending = [s for s in self.pending if not s.hi < now]


class Registers:
    def __init__(self, survivors, timeline, base_layers=BASE_LAYERS):
        self.survivors = survivors
        self.base_layers = base_layers
        self.timeline = timeline
        self.reset()

    def reset(self):
        self.control = 0
        self.irq_mask = 0
        self.class_lo = 0
        self.class_hi = 0
        self.banks = [[list(row) for row in GAIN_RESET] for _ in range(2)]
        self.active_bank = 0
        self.good_frames = Counter()
        self.bad_frames = Counter()
        self.status = [ValueLog(self.timeline, 0) for _ in range(STICKY_BITS)]
        self.mbist_result = ValueLog(self.timeline, 0)
        self.mbist_busy = ValueLog(self.timeline, 0)

    @property
    def link_reset(self):
        return self.control & 1

    @property
    def shadow_bank(self):
        return self.active_bank ^ 1

    def channel_class(self, channel):
        word = self.class_lo if channel < 16 else self.class_hi
        return (word >> (2 * (channel % 16))) & 3

    def gains(self, bank, cls):
        return tuple(self.banks[bank][cls])

    def event(self, bit, span, optional=False):
        self.status[bit].act(span, 1, optional)

    def clear(self, data, span):
        for bit in range(STICKY_BITS):
            if (data >> bit) & 1:
                self.status[bit].act(span, 0)

    def write_plain(self, addr, data):
        """Writes without side effects on other units. Returns False for an ignored address."""
        if addr == ADDR_CONTROL:
            self.control = data & 1
        elif addr == ADDR_IRQ_MASK:
            self.irq_mask = data & 0x7F
        elif addr == ADDR_CLASS_LO:
            self.class_lo = data
        elif addr == ADDR_CLASS_HI:
            self.class_hi = data
        elif decode_gain(addr) is not None:
            cls, g = decode_gain(addr)
            self.banks[self.shadow_bank][cls][g] = data & 0xFFFF
        else:
            return False
        return True

    def sticky_possible(self, bit, when):
        return self.status[bit].possible(when)

    def read(self, addr, when, lane_idle, shadow_busy):
        """(value, mask) of a read sampled within the span 'when'. lane_idle and
        shadow_busy are True, False or None (unknown)."""
        if addr == ADDR_ID:
            return id_value(self.survivors, base_layers=self.base_layers), 0xFFFFFFFF
        if addr == ADDR_CONTROL:
            return self.control, 0xFFFFFFFF
        if addr == ADDR_IRQ_MASK:
            return self.irq_mask, 0xFFFFFFFF
        if addr == ADDR_CLASS_LO:
            return self.class_lo, 0xFFFFFFFF
        if addr == ADDR_CLASS_HI:
            return self.class_hi, 0xFFFFFFFF
        if decode_gain(addr) is not None:
            cls, g = decode_gain(addr)
            return self.banks[self.shadow_bank][cls][g], 0xFFFFFFFF
        if addr == ADDR_MBIST:
            values = self.mbist_result.possible(when)
            return min(values), 0xFFFFFFFF & ~differing_bits(values)
        if addr == ADDR_FRAMES:
            good = self.good_frames.possible(when)
            bad = self.bad_frames.possible(when)
            value = min(good) | (min(bad) << 16)
            unknown = differing_bits(good) | (differing_bits(bad) << 16)
            return value, 0xFFFFFFFF & ~unknown
        if addr == ADDR_STATUS:
            value = 0
            unknown = 0
            for bit in range(STICKY_BITS):
                values = self.status[bit].possible(when)
                if len(values) > 1:
                    unknown |= 1 << bit
                elif 1 in values:
                    value |= 1 << bit
            busy = self.mbist_busy.possible(when)
            if len(busy) > 1:
                unknown |= 1 << MBIST_BUSY_BIT
            elif 1 in busy:
                value |= 1 << MBIST_BUSY_BIT
            for bit, state in ((LANE_IDLE_BIT, lane_idle), (SHADOW_BUSY_BIT, shadow_busy)):
                if state is None:
                    unknown |= 1 << bit
                elif state:
                    value |= 1 << bit
            value |= self.active_bank << ACTIVE_BANK_BIT
            return value, 0xFFFFFFFF & ~unknown
        return 0, 0xFFFFFFFF

    def irq_possible(self, when):
        """Set of possible irq levels at the span 'when'."""
        states = [self.status[bit].possible(when) for bit in range(STICKY_BITS)
                  if (self.irq_mask >> bit) & 1]
        if any(s == {1} for s in states):
            return {1}
        if any(1 in s for s in states):
            return {0, 1}
        return {0}

    def prune(self, now):
        for log in self.status + [self.mbist_result, self.mbist_busy]:
            log.prune(now)
        self.good_frames.prune(now)
        self.bad_frames.prune(now)
