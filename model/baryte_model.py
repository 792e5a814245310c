# =============================================================================
# baryte_model.py : port-level reference model of Baryte-TRK
# =============================================================================

import math
import os
import re

from frames import parse_frame, build_command, FLAG_BIT, FLAG_BIT_VALID, FLAG_BIT_ERASED
from frames import FLAG_WINDOW_ERASED, FLAG_OVERRUN, FLAG_RESTART
from registers import Registers, ADDR_CONTROL, ADDR_ACTION, ADDR_STATUS, decode_gain
from registers import CRC_ERROR, OVERRUN, EPOCH_GAP, MBIST_REFUSED, MBIST_DONE
from registers import GAIN_WRITE_DROPPED, COMMAND_DROPPED, MBIST_PASS, BASE_LAYERS
from timing import Timeline, LaneTiming, Span, CLK_NS, LINK_NS, SCLK_NS
from timing import END_EARLY, END_LATE, RECORD_EARLY, RECORD_LATE, MBIST_SHORTEST, MBIST_LONGEST
from timing import MBIST_RUN_EARLY, MBIST_RUN_LATE
from tracker import WindowBuffer, ChannelTrack, CaseError, CHANNELS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Stimulus opcodes
OP_LINK_BYTE   = 0x01
OP_LINK_IDLE   = 0x02
OP_SPI_WRITE   = 0x03
OP_SPI_READ    = 0x04
OP_READ_MASK   = 0x05
OP_SPI_WAIT    = 0x06
OP_WAIT_CMDS   = 0x07
OP_RESET       = 0x08
OP_BURST_MARK  = 0x09
OP_SPI_CS_GAP  = 0x0A
OP_CLK_STOP    = 0x0B
OP_IRQ_CHECK   = 0x0C
OP_SPI_CUT     = 0x0D
OP_COMMENT     = 0x0E
OP_END         = 0x0F
OP_CMD_CUT     = 0x10
OP_TEST_WRITE  = 0x11

# SPI transfer timing, ns
CS_RISE_SLOW       = 50.0
CS_HIGH_SHORTEST   = 100.0
CS_HIGH_LONGEST    = 250.0
WRITE_SETTLE       = 150.0
READ_SETTLE        = 250.0
IRQ_SETTLE_CYCLES  = 50


# Link cycles from edge 40 of the write that clears LINK_RESET to the first
# byte that may be sampled (interface specification, section 6)
LINK_RELEASE_LATE  = 12

# The bench starts a transfer within this time of its entry when the SPI thread is idle
SPI_START_LATE     = 20.0

# LINK_RESET reaches the link domain and the core side of link_fifo after the
# toggle synchronizer and the CONTROL register, clk periods after edge 40
LINK_HOLD_EARLY    = 2
LINK_HOLD_LATE     = 4

# rst_n falls within two link cycles of its entry
RESET_FALL_LATE    = 2 * LINK_NS

# The bench starts a transfer that it takes while idle this long after the entry,
# and samples the first byte of a frame this long after the frame's entry
SPI_OFFSET         = 7.3
FIRST_BYTE_SAMPLE  = 1.5 * LINK_NS

# A command that waits in the command FIFO while the link clock is stopped moves
# into the output register at the third rising edge after the restart and leaves
# its first byte at the fourth
RESTART_FIRST_BYTE = 4

# Test-mode write: edge 40 after the entry, ns, and the link cycles the entry takes
TEST_EDGE40_EARLY  = 386.0
TEST_EDGE40_LATE   = 396.0
TEST_WRITE_CYCLES  = 32

# Link cycles between the sweep frame and the stop, so that its END record is written
SWEEP_STOP_LEAD    = 6
COMMAND_BYTES      = 12

# The command FIFO's entries. From revision 3.1 on an entry is freed at the frame's
# fall of its command, so the 4 entries hold the output register and the command
# on the pins as well.
CMD_FIFO_WORDS = 4

# Commands that a stopped link clock can hold back: the command FIFO's 4 entries,
# the command builder, traceback and the 4 kept sets
STOP_BACKLOG = 10

# Commands that wait with the link clock stopped without holding back the lane:
# the FIFO's entries, with nothing loaded yet, and the one held by cmd_builder
CMD_WAIT_MOST  = CMD_FIFO_WORDS + 1

# The FIFO's read pointer reaches clk through two flip-flops and steps at the frame's
# fall. A command is still counted by the core clock domain at the first and second
# rising clk edges after the link edge of its fall, and at the third when the first
# stage goes metastable. It is so certainly counted at a clk edge up to 2 periods
# after the fall, and certainly not at one more than 3 periods after it.
COUNT_SURE     = 2
COUNT_LATE     = 3


def end_take(clk_ns):
    """Earliest and latest take of a frame's END record by window_buffer, ns after
    the last byte's cycle starts: byte sampled, END built, written, write pointer
    synchronized, record taken"""
    return 70.0 + 2 * clk_ns, 90.0 + 8 * clk_ns


def survivors_from_package(path=None):
    path = path or os.path.join(ROOT, 'rtl', 'baryte_pkg.sv')
    with open(path) as handle:
        match = re.search(r'localparam\s+int\s+SURVIVORS\s*=\s*(\d+)\s*;', handle.read())
    if not match:
        raise SystemExit(f'{path}: no SURVIVORS parameter')
    return int(match.group(1))


def word(opcode, operand=0):
    return (opcode << 56) | (operand & ((1 << 56) - 1))


class ReadItem:
    def __init__(self, addr):
        self.addr = addr
        self.value = None
        self.mask = None


class Command:
    def __init__(self, data, mask, timing):
        self.data = data
        self.mask = mask
        self.timing = timing
        self.fate = None
        self.logged = False

        # The time from which the core clock domain no longer counts the command,
        # when known better than from its pins, and whether a reset has emptied it
        self.core_end = None
        self.gone = False


class SpiAction:
    def __init__(self, kind, addr, data, span):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.span = span
        self.item = None
        self.land = span
        self.edges = None


class Model:
    def __init__(self, survivors, clk_ns=CLK_NS, base_layers=BASE_LAYERS):
        self.survivors = survivors
        self.clk_ns = clk_ns
        self.base_layers = base_layers
        self.hold_early = LINK_HOLD_EARLY * clk_ns
        self.hold_late = LINK_HOLD_LATE * clk_ns
        self.take_early, self.take_late = end_take(clk_ns)
        self.count_sure = COUNT_SURE * clk_ns
        self.count_late = COUNT_LATE * clk_ns
        self.timeline = Timeline()
        self.regs = Registers(survivors, self.timeline, base_layers)
        self.buffer = WindowBuffer()
        self.tracks = [ChannelTrack(survivors) for _ in range(CHANNELS)]
        self.lane = LaneTiming(self.timeline, survivors, clk_ns)
        self.now = 0.0
        self.spi_free = self.timeline.span(0.0)
        self.cs_gap = 50.0
        self.pending = []
        self.commands = []
        self.link_resets = []
        self.mbist_start = None
        self.mbist_end = None
        self.held = {}
        self.out = []
        self.waited = 0
        self.elapsed = 0.0
        self.forming = []
        self.beat_from = None

    # =========================================================================
    # Stimulus
    # =========================================================================

    def run(self, ops):
        self.cut_pending = False
        for op in ops:
            if self.cut_pending and op[0] not in ('reset', 'comment'):
                raise CaseError('a cut frame must be followed by RESET')
            try:
                getattr(self, 'op_' + op[0])(*op[1:])
            except CaseError as error:
                frames = sum(1 for o in ops[:ops.index(op)] if o[0] == 'frame')
                raise CaseError(f'{error} (op {op[0]} after {frames} frames)') from None
        return self.stimulus_words(), self.expect_words()

    def op_comment(self, text):
        tag = int.from_bytes(text.encode('ascii')[:7].ljust(7, b' '), 'big')
        self.out.append(word(OP_COMMENT, tag))

    def op_idle(self, cycles):
        self.now += cycles * LINK_NS
        self.out.append(word(OP_LINK_IDLE, cycles))

    def op_cs_gap(self, ns):
        self.cs_gap = float(ns)
        self.out.append(word(OP_SPI_CS_GAP, int(ns)))

    def op_clk_stop(self, periods):
        """One idle link cycle, then the link clock stopped for 'periods' periods.
        Nothing leaves on the command link meanwhile, so the command path fills
        and holds back the lane. Every unfinished window may so finish later by
        the stop and the drain of the backlog on the link."""
        if self.pending or self.spi_free.hi > self.now:
            raise CaseError('CLK_STOP while the SPI thread may be busy')
        if self.regs.link_reset:
            raise CaseError('CLK_STOP while LINK_RESET is set')
        stop = self.now + LINK_NS
        delay = (periods + 1) * LINK_NS + STOP_BACKLOG * 14 * LINK_NS
        for issue in self.lane.issues:
            if issue.hi >= stop:
                issue.hi += delay
        previous = None
        for window in self.lane.windows:
            if window.pins.hi >= stop:
                for span in (window.release, window.seldone, window.formed):
                    if span.hi >= stop:
                        span.hi += delay
                window.pins.hi += delay
                if previous is not None:
                    window.pins.hi = max(window.pins.hi, previous.pins.hi + 14 * LINK_NS)
            previous = window
        self.now += (periods + 1) * LINK_NS
        self.out.append(word(OP_CLK_STOP, periods))

    def sweep_write(self, gap, transfer):
        """Issues the CONTROL write of a sweep step, with spi_cs_n falling 'gap' ns before
        edge 1, and returns the span of its set edge. A cut write returns the span where
        it would have taken effect."""
        self.advance(self.now)
        if self.pending or self.spi_free.hi > self.now:
            raise CaseError('sweep step while the SPI thread may be busy')
        if self.regs.link_reset:
            raise CaseError('sweep step while LINK_RESET is set')
        for command in self.commands:
            if command.fate in (None, 'sent') and not command.timing.pins.hi < self.now:
                raise CaseError('sweep step while a command may be on the link')

        issue = self.now
        previous_gap = self.cs_gap
        self.op_cs_gap(gap)
        if transfer == 'cut':
            # The instant where the write would have taken effect at its edge 40
            self.op_cut(ADDR_CONTROL, 1, 39)
            last = issue + SPI_OFFSET + gap + 39 * SCLK_NS
            land = self.timeline.span(last + self.hold_early, last + self.hold_late)
        else:
            self.op_write(ADDR_CONTROL, 1 if transfer == 'set' else 0, exact=True)
            land = self.pending[-1].land
        self.op_cs_gap(previous_gap)
        return land

    def sweep_frame(self, data):
        """Sends the frame of a sweep step and the idle cycles before the stop, and
        returns the commands that its closes form."""
        count = len(self.commands)
        self.op_frame(data)
        formed = self.commands[count:]
        if not formed:
            raise CaseError('sweep frame closes no window')
        if len(formed) > CMD_WAIT_MOST:
            raise CaseError('sweep frame closes more windows than the command path holds')
        self.op_idle(SWEEP_STOP_LEAD)
        return formed

    def sweep_formed(self, formed, stop, restart, land):
        """Checks that the commands of a sweep step wait in the command path from the
        stop of the link clock to its restart, formed before the set edge."""
        for command in formed:
            timing = command.timing
            if not timing.formed.lo > stop:
                raise CaseError('a sweep command may leave before the link clock stops')
            if not timing.formed.hi + 4 * self.clk_ns < restart:
                raise CaseError('a sweep command may be formed after the link clock restarts')
            if not timing.formed.hi < land.lo:
                raise CaseError('a sweep command may be formed after the write takes effect')

    def sweep_lost(self, command, fate, gone):
        """A command that the set edge empties or cuts off. The core clock domain counts
        it up to the set edge, and it has left the link by 'gone'."""
        command.fate = fate
        command.core_end = self.timeline.span(math.inf)
        command.timing.pins.lo = command.timing.pins.hi = gone

    def op_link_reset_on_command(self, data, offset, gap, transfer='set'):
        """One step of the LINK_RESET sweep across a command on cmd_out. The write that
        sets LINK_RESET is issued first, with spi_cs_n falling 'gap' ns before edge 1.
        The frame follows, and its closes form commands while the link clock is stopped
        after it. The clock restarts so that the first command's byte 'offset' is
        launched in the link cycle in which the earliest set edge lies. Offsets 1 to 11
        cut the command after that many bytes. At offset 0 its first byte is cut before
        the bench samples it, and at -1 to -4 it is lost in the FIFO or the output
        register. At offset 12 the set edge follows the frame's fall within one link
        cycle, and offsets 13 and 14 come one and two cycles later. Every later command
        of the frame is lost in the FIFO or the output register.

        The set edge lies inside one link cycle, except after the frame's fall of a
        frame with one command, where 'gap' may move it across the next link edge.

        The frame may close 1 to 5 windows, as many as the FIFO and cmd_builder hold
        while the link clock is stopped, and only one for an offset past 12. The set
        edge sets COMMAND_DROPPED when the core clock domain still counts one of them
        (see core_holds). A command that the set edge empties or cuts off is counted
        up to it. A command that leaves whole is counted until its frame's fall has
        crossed to clk, so the model records each fall: the first command's 12 link
        periods after its first byte, and each later one 13 or 14 periods after the
        one before.

        'transfer' 'write0' makes the write one of 0 while LINK_RESET is clear, and
        'cut' makes it a write of 1 cut after edge 39. Neither has an effect: the
        commands wait in the FIFO and cmd_builder at the time where the write would
        take effect, and then all leave whole. 'offset' is then at most -3."""
        if transfer not in ('set', 'write0', 'cut'):
            raise CaseError(f'sweep transfer {transfer} unknown')
        lowest, highest = (-4, COMMAND_BYTES + 2) if transfer == 'set' else (-12, -3)
        if not lowest <= offset <= highest:
            raise CaseError(f'sweep offset outside {lowest} to {highest}')
        issue = self.now
        land = self.sweep_write(gap, transfer)

        # Link cycle of the earliest set edge, rising edges at 10 ns past each model step
        cycle = issue + LINK_NS / 2 + LINK_NS * math.floor((land.lo - issue - LINK_NS / 2) / LINK_NS)
        formed = self.sweep_frame(data)
        if offset > COMMAND_BYTES and len(formed) > 1:
            raise CaseError('a sweep offset past the frame\'s fall takes one command')
        whole = offset >= COMMAND_BYTES and len(formed) == 1
        if not (cycle < land.lo and (whole or land.hi < cycle + LINK_NS)):
            raise CaseError('LINK_RESET may land on a link clock edge')

        # The clock stops after the next falling edge, and its first rising edge
        # comes half a cycle after the stop's last period
        stop = self.now + LINK_NS
        first = cycle - LINK_NS * offset
        periods = round((first - stop - LINK_NS / 2 - (RESTART_FIRST_BYTE - 1) * LINK_NS) / LINK_NS)
        restart = stop + periods * LINK_NS
        if periods < 1:
            raise CaseError('sweep gap too short for the stop')
        self.sweep_formed(formed, stop, restart, land)

        if transfer != 'set':
            if not land.hi < first - LINK_NS:
                raise CaseError('a waiting command may leave before the write would take effect')
            for number, command in enumerate(formed):
                pins = command.timing.pins
                command.fate = 'sent'
                pins.lo = first + (COMMAND_BYTES + (COMMAND_BYTES + 1) * number) * LINK_NS
                pins.hi = first + (COMMAND_BYTES + (COMMAND_BYTES + 2) * number) * LINK_NS
            self.out.append(word(OP_CLK_STOP, periods))
            self.now = restart
            return

        for number, command in enumerate(formed):
            if number == 0 and offset >= COMMAND_BYTES:
                command.fate = 'sent'
                command.timing.pins.lo = command.timing.pins.hi = first + COMMAND_BYTES * LINK_NS
            elif number == 0 and offset >= 1:
                self.sweep_lost(command, 'cut', cycle + LINK_NS)
                command.cut = offset
            else:
                self.sweep_lost(command, 'killed', cycle + LINK_NS)
        if formed[0].fate == 'cut':
            self.out.append(word(OP_CMD_CUT, offset))
        self.out.append(word(OP_CLK_STOP, periods))
        self.now = restart

    def op_link_reset_on_stop(self, data, edges, gap):
        """One step of the LINK_RESET sweep with the link clock stopped at the set edge.
        As in the sweep across a command on cmd_out, the write is issued first and the
        frame's commands wait in the FIFO while the link clock is stopped. The clock then
        gives 'edges' rising edges, 3 to 16, and stops again until after the set edge,
        which comes more than 3 clk periods after the last of them. The first command
        moves into the output register at the third edge and launches its bytes from the
        fourth. At 3 edges it is lost in the output register, and at 5 to 15 it is cut
        after 'edges' - 4 bytes. At 15 its last byte is on the pins and its frame is
        still high, so the bench samples 11 bytes. At 16 its frame has fallen at the
        last edge, so it leaves whole, and any second command of the frame waits in the
        output register."""
        if not 3 <= edges <= RESTART_FIRST_BYTE + COMMAND_BYTES or edges == RESTART_FIRST_BYTE:
            raise CaseError('stopped sweep step with edges outside 3 and 5 to 16')
        issue = self.now
        land = self.sweep_write(gap, 'set')
        formed = self.sweep_frame(data)

        # The last edge comes a link cycle before the rising edge that precedes edge 40,
        # so that the set edge lies more than 2 clk periods plus a link cycle after it
        edge40 = land.lo - self.hold_early
        before = issue + LINK_NS / 2 + LINK_NS * math.floor((edge40 - issue - LINK_NS / 2) / LINK_NS)
        last = before - LINK_NS
        stop = self.now + LINK_NS
        restart = last - LINK_NS / 2 - (edges - 1) * LINK_NS
        periods = round((restart - stop) / LINK_NS)
        if periods < 1:
            raise CaseError('stopped sweep gap too short for the stop')
        self.sweep_formed(formed, stop, restart, land)

        # The second stop starts at the falling edge after the last edge and ends after
        # the set edge
        halt = last + LINK_NS / 2
        hold = math.floor((land.hi - halt) / LINK_NS) + 1
        for number, command in enumerate(formed):
            if number == 0 and edges == RESTART_FIRST_BYTE + COMMAND_BYTES:
                command.fate = 'sent'
                command.timing.pins.lo = command.timing.pins.hi = last
            elif number == 0 and edges > RESTART_FIRST_BYTE:
                self.sweep_lost(command, 'cut', land.hi)
                command.cut = edges - RESTART_FIRST_BYTE
            else:
                self.sweep_lost(command, 'killed', land.hi)
        if formed[0].fate == 'cut':
            self.out.append(word(OP_CMD_CUT, formed[0].cut))
        self.out.append(word(OP_CLK_STOP, periods))
        self.out.append(word(OP_LINK_IDLE, edges - 1))
        self.out.append(word(OP_CLK_STOP, hold))
        self.now = halt + hold * LINK_NS

    def op_link_reset_on_forming(self, data, gap, periods, tail):
        """One step of the LINK_RESET sweep across the formation of a command. The step
        follows rst_n, so that the lane is idle and every step starts from the same
        state. The write that sets LINK_RESET is issued first, with spi_cs_n falling
        'gap' ns before edge 1, and the frame follows and closes one window. The link
        clock stops after the frame's END record is written and restarts 'periods'
        periods later, after the set edge and the formation. A STATUS read follows the
        restart, then 'tail' idle link cycles, by which the read has ended.

        COMMAND_DROPPED is set wherever the set edge falls (interface specification,
        section 4.1). A command formed before it waits in the FIFO, one that the FIFO
        takes at the set edge is held by cmd_builder, and one formed later is discarded
        while LINK_RESET is set. The command is lost in every case. The step records
        edge 40, the set edge and the formation against the frame for forming_check."""
        if self.pending or self.spi_free.hi > self.now:
            raise CaseError('forming step while the SPI thread may be busy')
        if self.regs.link_reset:
            raise CaseError('forming step while LINK_RESET is set')
        if self.lane.windows:
            raise CaseError('forming step while the lane may hold a window')

        previous_gap = self.cs_gap
        self.op_cs_gap(gap)
        self.op_write(ADDR_CONTROL, 1, exact=True)
        write = self.pending[-1]
        land = write.land
        self.op_cs_gap(previous_gap)

        start = self.now
        count = len(self.commands)
        self.op_frame(data)
        last = start + (len(data) - 1) * LINK_NS
        if len(self.commands) != count + 1:
            raise CaseError('forming step frame must close exactly one window')
        command = self.commands[-1]
        formed = command.timing.formed
        self.op_idle(SWEEP_STOP_LEAD)

        stop = self.now + LINK_NS
        restart = stop + periods * LINK_NS

        # Set at the set edge or, for a command formed at or after it, at the edge after
        # the formation
        event = self.timeline.span(min(land.lo, formed.lo + self.clk_ns), max(land.hi, formed.hi + self.clk_ns))
        if not formed.lo > stop:
            raise CaseError('the forming step command may leave before the link clock stops')
        if not event.hi < restart:
            raise CaseError('the link clock may restart before the forming step is decided')
        if not self.spi_free.hi <= restart:
            raise CaseError('the forming step write may outlast the stop')
        self.regs.event(COMMAND_DROPPED, event)
        command.fate = 'killed'
        command.gone = True
        command.timing.pins.lo = formed.lo
        command.timing.pins.hi = formed.hi + self.clk_ns
        self.forming.append(tuple(round(value - last, 3) for value in
                                  (write.edges[1].lo, land.lo, land.hi, formed.lo, formed.hi)))
        self.out.append(word(OP_CLK_STOP, periods))
        self.now = restart

        self.op_read(ADDR_STATUS)
        item = self.out[-1]
        self.op_idle(tail)
        if self.spi_free.hi > self.now:
            raise CaseError('the forming step read may outlast its tail')
        self.advance(self.now)
        if self.pending or not item.value >> COMMAND_DROPPED & 1:
            raise CaseError('COMMAND_DROPPED not certainly set at the forming step read')

    def op_forming_check(self):
        """Checks the forming steps since the last check. The formation bounds must be
        the same in every step, edge 40 must move by less than one clk period from step
        to step, and the set edges must run from at or before the FIFO's take edge of
        the earliest formation (one clk period after it) to at or after that of the
        latest. The set edge then meets every take edge that the bounds allow."""
        steps = sorted(self.forming)
        self.forming = []
        bounds = {step[3:] for step in steps}
        if len(bounds) != 1:
            raise CaseError('forming steps with different formation bounds')
        earliest, latest = bounds.pop()
        if steps[0][2] > earliest + self.clk_ns:
            raise CaseError('forming sweep starts after the earliest take edge')
        if steps[-1][1] < latest + self.clk_ns:
            raise CaseError('forming sweep ends before the latest take edge')
        if any(after[0] - before[0] >= self.clk_ns for before, after in zip(steps, steps[1:])):
            raise CaseError('forming sweep steps by a clk period or more')

    def op_test_write(self, addr, data):
        """A register write in test mode on clk, timed as the testbench makes it. It
        takes effect like an SPI write whose edge 40 lies within the TEST_EDGE40
        bounds after the entry."""
        if self.pending or self.spi_free.hi > self.now:
            raise CaseError('TEST_WRITE while the SPI thread may be busy')
        if self.regs.link_reset:
            raise CaseError('TEST_WRITE while LINK_RESET is set')
        if addr in (ADDR_CONTROL, ADDR_ACTION, ADDR_STATUS) or decode_gain(addr) is not None:
            raise CaseError('TEST_WRITE is for plain registers')
        for command in self.commands:
            if command.fate in (None, 'sent') and not command.timing.pins.hi < self.now:
                raise CaseError('TEST_WRITE while a command may be on the link')
        effect = self.timeline.span(self.now + TEST_EDGE40_EARLY, self.now + TEST_EDGE40_LATE + WRITE_SETTLE)
        action = SpiAction('write', addr, data, effect)
        action.edges = (effect, effect)
        self.pending.append(action)
        self.now += TEST_WRITE_CYCLES * LINK_NS
        self.spi_free = self.timeline.span(self.now)
        self.out.append(word(OP_TEST_WRITE, (addr << 32) | (data & 0xFFFFFFFF)))

    def op_beat(self, cycles, beat):
        """At least 'cycles' idle link cycles, so many more that the stimulus since the
        previous beat lasts a whole number of 'beat' link cycles at the bench. Every
        entry in between must have a fixed length."""
        if self.beat_from is not None:
            length = cycles
            for item in self.out[self.beat_from:]:
                if isinstance(item, ReadItem):
                    continue
                opcode, operand = item >> 56, item & ((1 << 56) - 1)
                if opcode == OP_LINK_BYTE:
                    length += 1
                elif opcode == OP_LINK_IDLE:
                    length += operand
                elif opcode == OP_CLK_STOP:
                    length += operand + 1
                elif opcode not in (OP_SPI_WRITE, OP_SPI_CS_GAP, OP_CMD_CUT, OP_COMMENT):
                    raise CaseError('a beat spans an entry of unknown length')
            cycles += -length % beat
        if cycles:
            self.op_idle(cycles)
        self.beat_from = len(self.out)

    def op_burst_mark(self, count):
        self.out.append(word(OP_BURST_MARK, count))

    def op_frame_cut(self, data):
        """A partial frame that the next RESET cuts off."""
        self.cut_pending = True
        self.now += len(data) * LINK_NS
        self.out.extend(word(OP_LINK_BYTE, byte) for byte in data)

    def op_frame(self, data):
        self.process_frame(list(data))
        self.now += len(data) * LINK_NS
        self.out.extend(word(OP_LINK_BYTE, byte) for byte in data)

    def op_write(self, addr, data, fast=False, exact=False):
        """An SPI write. An exact write needs the SPI thread idle, so that its edges
        come at known times and a frame may follow at the earliest allowed cycle."""
        start_lo = max(self.now, self.spi_free.lo)
        start_hi = max(self.now, self.spi_free.hi)
        edge40 = self.cs_gap + 39 * SCLK_NS
        effect = self.timeline.span(start_lo + edge40, start_hi + edge40 + WRITE_SETTLE)
        rise = 0.0 if fast else CS_RISE_SLOW
        self.spi_free = self.timeline.span(start_lo + edge40 + rise + CS_HIGH_SHORTEST,
                                           start_hi + edge40 + rise + CS_HIGH_LONGEST)
        action = SpiAction('write', addr, data, effect)
        if exact:
            if self.pending or start_hi != self.now:
                raise CaseError('an exact write while the SPI thread may be busy')
            first = self.now + SPI_OFFSET + self.cs_gap
            last = first + 39 * SCLK_NS
            action.land = self.timeline.span(last + self.hold_early, last + self.hold_late)
            action.land.exact = True
            action.edges = (self.timeline.span(first), self.timeline.span(last))
        else:
            action.land = self.timeline.span(start_lo + edge40 + self.hold_early,
                                             start_hi + edge40 + SPI_START_LATE + self.hold_late)
            action.edges = (self.timeline.span(start_lo + self.cs_gap, start_hi + SPI_START_LATE + self.cs_gap),
                            self.timeline.span(start_lo + edge40, start_hi + SPI_START_LATE + edge40))
        self.pending.append(action)
        operand = (1 << 40 if fast else 0) | (addr << 32) | (data & 0xFFFFFFFF)
        self.out.append(word(OP_SPI_WRITE, operand))

    def op_read(self, addr):
        start_lo = max(self.now, self.spi_free.lo)
        start_hi = max(self.now, self.spi_free.hi)
        edge8 = self.cs_gap + 7 * SCLK_NS
        edge41 = self.cs_gap + 40 * SCLK_NS
        sample = self.timeline.span(start_lo + edge8, start_hi + edge8 + READ_SETTLE)
        self.spi_free = self.timeline.span(start_lo + edge41 + CS_RISE_SLOW + CS_HIGH_SHORTEST,
                                           start_hi + edge41 + CS_RISE_SLOW + CS_HIGH_LONGEST)
        action = SpiAction('read', addr, 0, sample)
        action.item = ReadItem(addr)
        self.pending.append(action)
        self.out.append(action.item)

    def op_cut(self, addr, data, edges, read=False):
        """A transfer with spi_cs_n raised just after edge 'edges', before the edge that
        would complete it, and held high for the minimum time. It has no effect."""
        if edges > (40 if read else 39):
            raise CaseError('SPI_CUT is not cut short')
        start_lo = max(self.now, self.spi_free.lo)
        start_hi = max(self.now, self.spi_free.hi)
        last = self.cs_gap + max(edges - 1, 0) * SCLK_NS
        self.spi_free = self.timeline.span(start_lo + last + CS_HIGH_SHORTEST,
                                           start_hi + last + CS_HIGH_LONGEST)
        operand = (int(read) << 48) | (edges << 40) | (addr << 32) | (data & 0xFFFFFFFF)
        self.out.append(word(OP_SPI_CUT, operand))

    def op_spi_wait(self):
        now = Span(max(self.now, self.spi_free.lo), max(self.now, self.spi_free.hi))
        writes = [a for a in self.pending if a.kind == 'write']
        self.advance(None)
        self.reanchor(now)
        self.spi_free = self.timeline.span(0.0)

        # Every edge 40 came at least the minimum spi_cs_n high time before the thread fell idle
        for action in writes:
            action.edges[1].hi = min(action.edges[1].hi, -CS_HIGH_SHORTEST)
            action.edges[1].lo = min(action.edges[1].lo, action.edges[1].hi)
            action.land.hi = min(action.land.hi, action.edges[1].hi + self.hold_late)
            action.land.lo = min(action.land.lo, action.land.hi)
        self.out.append(word(OP_SPI_WAIT))

    def op_wait_all(self):
        for command in self.commands:
            if command.fate is None:
                self.settle(command)
                if command.fate is None and not command.logged:
                    command.fate = 'sent'
        sent = self.sent()
        if len(sent) > self.waited:
            last = sent[-1].timing.pins
            now = Span(max(self.now, last.lo), max(self.now, last.hi))
            self.advance(now.lo)
            self.reanchor(now)
            self.arrived(sent)
        self.waited = len(sent)
        self.out.append(word(OP_WAIT_CMDS, len(sent)))

    def op_reset(self, cycles):
        """rst_n low for 'cycles' link cycles. A write in progress, with its first edge
        before rst_n falls and edge 40 after, is lost, and so are its remaining edges,
        fewer than 40, which the SPI slave counts as a new transfer after rst_n rises."""
        busy = None
        if self.pending or self.spi_free.hi > self.now:
            action = self.pending[0] if len(self.pending) == 1 else None
            if action is None or action.kind != 'write' or \
                    not action.edges[0].hi < self.now or \
                    not action.edges[1].lo > self.now + RESET_FALL_LATE:
                raise CaseError('RESET while the SPI thread may be busy')
            self.pending.clear()
            busy = self.spi_free
        if self.mbist_end is not None and self.mbist_end.hi >= self.now:
            raise CaseError('rst_n during an MBIST run')
        if self.link_resets and self.link_resets[-1][1] is None:
            self.link_resets[-1][1] = self.timeline.span(self.now)
        for command in self.commands:
            if command.fate is not None:
                continue
            self.settle(command)
            if command.logged:
                command.fate = 'dropped'
                continue
            pins = command.timing.pins
            if pins.hi < self.now:
                command.fate = 'sent'
            elif pins.lo - 12 * LINK_NS > self.now:
                command.fate = 'killed'
            else:
                raise CaseError('rst_n may cut a command on the link')

        # rst_n empties the command path, so no command before it counts at a later set edge
        for command in self.commands:
            command.gone = True

        self.cut_pending = False
        self.regs.reset()
        self.buffer.restart()
        self.tracks = [ChannelTrack(self.survivors) for _ in range(CHANNELS)]
        self.lane.reset()
        self.held = {}
        self.mbist_end = None
        self.now += cycles * LINK_NS
        if busy is None:
            self.spi_free = self.timeline.span(self.now)
        else:
            self.spi_free = self.timeline.span(max(self.now, busy.lo), max(self.now, busy.hi))
        self.reanchor(Span(self.now, self.now))
        self.out.append(word(OP_RESET, cycles))

    def op_irq(self):
        self.now += IRQ_SETTLE_CYCLES * LINK_NS
        when = self.timeline.span(self.now)
        self.advance(self.now)
        if any(a.span.lo <= self.now for a in self.pending):
            raise CaseError('IRQ_CHECK races an SPI write')
        self.settle_upto(self.now)
        levels = self.regs.irq_possible(when)
        if len(levels) != 1:
            raise CaseError('irq level depends on timing')
        self.out.append(word(OP_IRQ_CHECK, levels.pop()))

    def op_end(self):
        self.advance(None)
        self.settle_all()
        self.out.append(word(OP_END))

    # =========================================================================
    # Time
    # =========================================================================

    def reanchor(self, now):
        for command in self.commands:
            if command.fate is None:
                self.settle(command, final_before=now.lo)
        self.timeline.reanchor(now)
        self.elapsed += now.hi
        self.now = 0.0
        if not self.pending:
            self.lane.prune(0.0)
            self.regs.prune(0.0)
            self.held = {key: w for key, w in self.held.items() if not w.release.hi < 0.0}

    def arrived(self, sent):
        """Every command counted by WAIT_CMDS is at the bench by now (time 0), and so
        its window has left the lane."""
        for command in sent:
            timing = command.timing
            for span in (timing.close, timing.release, timing.seldone, timing.formed, timing.pins):
                span.hi = min(span.hi, 0.0)
                span.lo = min(span.lo, span.hi)
        self.lane.prune(0.0)

    def advance(self, until):
        """Applies SPI actions that certainly happen before 'until' (all when None)."""
        while self.pending:
            action = self.pending[0]
            if until is not None and not action.span.hi < until:
                break
            self.pending.pop(0)
            self.apply(action)

    # =========================================================================
    # Commands and LINK_RESET
    # =========================================================================

    def settle(self, command, final_before=None):
        """Decides whether a command is sent or discarded by LINK_RESET. A command
        formed while LINK_RESET is still set is logged as dropped at once and becomes
        final when the clear is known."""
        timing = command.timing
        dropped = False
        final = False
        for set_span, clear_span in self.link_resets:
            if timing.pins.hi < set_span.lo:
                continue
            if clear_span is not None and timing.formed.lo > clear_span.hi + 2 * self.clk_ns:
                continue
            if timing.formed.lo > set_span.hi and (clear_span is None or timing.formed.hi < clear_span.lo):
                dropped = True
                final = clear_span is not None
                break
            raise CaseError(f'LINK_RESET races the command of channel {timing.channel}')
        if dropped:
            if not command.logged:
                self.regs.event(COMMAND_DROPPED, timing.formed)
                command.logged = True
            if final:
                command.fate = 'dropped'
            return
        if command.logged:
            raise CaseError('LINK_RESET cleared before a command taken as dropped')
        if final_before is not None and timing.pins.hi < final_before:
            command.fate = 'sent'

    def settle_upto(self, time):
        for command in self.commands:
            if command.fate is None and command.timing.formed.lo <= time:
                self.settle(command)

    def settle_all(self):
        """Makes every undecided command final: sent unless taken as dropped."""
        for command in self.commands:
            if command.fate is None:
                self.settle(command)
                if command.fate is None:
                    command.fate = 'dropped' if command.logged else 'sent'

    def core_end(self, command):
        """Span of the time from which the core clock domain no longer counts a
        command: 2 clk periods (3 with a metastable first stage) after the link edge
        of its frame's fall, at which the bench samples its last byte."""
        if command.core_end is not None:
            return command.core_end
        pins = command.timing.pins
        return Span(pins.lo + self.count_sure, pins.hi + self.count_late)

    def core_holds(self, when):
        """Whether the core clock domain counts a command in the cycle that ends with
        the set edge of LINK_RESET, which lies within 'when': True, False or None
        (unknown). A command is counted from the cycle after cmd_builder forms it
        (cmd_builder holds it, also when the FIFO takes it at that edge), through the
        FIFO, the output register and the pins, until the read pointer that its frame's
        fall steps has crossed to clk."""
        unknown = False
        for command in self.commands:
            if command.gone or command.logged or command.fate == 'dropped':
                continue
            formed = command.timing.formed
            end = self.core_end(command)
            if not formed.lo < when.hi or end.hi < when.lo:
                continue
            if formed.hi < when.lo and when.hi <= end.lo:
                return True
            unknown = True
        return None if unknown else False

    def done_of(self, window):
        command = window.command
        if command.logged:
            return window.formed
        return window.pins

    # =========================================================================
    # SPI actions
    # =========================================================================

    def apply(self, action):
        span = action.span
        if action.kind == 'read':
            self.settle_upto(span.hi)
            idle = self.lane.idle(span, self.done_of)
            shadow = self.lane.bank_busy(span, self.regs.shadow_bank)
            value, mask = self.regs.read(action.addr, span, idle, shadow)
            action.item.value = value & mask
            action.item.mask = mask
            return

        addr, data = action.addr, action.data
        if addr == ADDR_CONTROL:
            old = self.regs.link_reset
            new = data & 1
            if new and not old:
                self.link_resets.append([action.land, None])

                # The set edge sets COMMAND_DROPPED when the core clock domain
                # still counts a command. A write of 1 to STATUS bit 6 is a transfer
                # of its own, so it can never meet this event in one cycle.
                held = self.core_holds(action.land)
                if held is not False:
                    self.regs.event(COMMAND_DROPPED, action.land, optional=held is None)
                for command in self.commands:
                    if command.fate in ('killed', 'cut'):
                        command.gone = True
            if old and not new:
                self.link_resets[-1][1] = action.land
            self.regs.write_plain(addr, data)
        elif addr == ADDR_ACTION:
            self.action(data, span, action.land)
        elif addr == ADDR_STATUS:
            self.regs.clear(data & 0x7F, span)
        elif decode_gain(addr) is not None:
            busy = self.lane.bank_busy(span, self.regs.shadow_bank)
            if busy is None:
                raise CaseError('GAIN write races SHADOW_BUSY')
            if busy:
                self.regs.event(GAIN_WRITE_DROPPED, span)
            else:
                self.regs.write_plain(addr, data)
        else:
            self.regs.write_plain(addr, data)

    def mbist_busy_possible(self, span):
        return self.mbist_end is not None and not self.mbist_end.hi < span.lo

    def action(self, data, span, land=None):
        start = data & 1
        commit = (data >> 1) & 1
        if start and commit:
            raise CaseError('MBIST_START and GAIN_COMMIT in one write')
        if commit:
            self.regs.active_bank ^= 1
        if not start:
            return
        self.settle_upto(span.hi)
        if self.mbist_busy_possible(span):
            raise CaseError('MBIST_START during a run')
        idle = self.lane.idle(span, self.done_of)
        if not self.regs.link_reset or idle is False:
            self.regs.event(MBIST_REFUSED, span)
            return
        if idle is None:
            raise CaseError('MBIST_START races LANE_IDLE')

        # An exact write starts the run at its land, with the length of release 2.0
        if getattr(land, 'exact', False):
            end = self.timeline.span(land.lo + MBIST_RUN_EARLY * self.clk_ns, land.hi + MBIST_RUN_LATE * self.clk_ns)
        else:
            end = self.timeline.span(span.lo + MBIST_SHORTEST * self.clk_ns, span.hi + MBIST_LONGEST * self.clk_ns)
        self.regs.mbist_result.act(span, 0)
        self.regs.mbist_result.act(end, MBIST_PASS)
        self.regs.mbist_busy.act(span, 1)
        self.regs.mbist_busy.act(end, 0)
        self.regs.event(MBIST_DONE, end)
        self.mbist_start = span
        self.mbist_end = end
        self.buffer.restart()
        self.held = {}

    # =========================================================================
    # Link frames
    # =========================================================================

    def held_state(self, channel, side, when):
        window = self.held.get((channel, side))
        if window is None or window.release.hi < when.lo:
            return False
        if window.release.lo > when.hi and window.close.hi < when.lo:
            return True
        return None

    def released(self, edge40, start, land):
        """True when the first byte of a frame that starts at 'start' comes late enough
        after edge 40 of the write that clears LINK_RESET. The bound is exact for an
        exact write, and one link cycle early otherwise."""
        if getattr(land, 'exact', False):
            return edge40 + LINK_RELEASE_LATE * LINK_NS <= start + FIRST_BYTE_SAMPLE
        return edge40 + LINK_RELEASE_LATE * LINK_NS < start + LINK_NS / 2

    def link_reset_during(self, start, last):
        """'cut' when LINK_RESET certainly reaches the link before window_buffer takes
        the frame's END record (also before the first byte, which has the same outcome),
        'held' when it is set for the whole frame, None when the frame is received."""
        take = Span(last + self.take_early, last + self.take_late)
        for action in list(self.pending):
            if action.land.lo > take.hi:
                break
            if action.kind == 'write' and action.addr == ADDR_CONTROL:
                new = action.data & 1
                if new == self.regs.link_reset:
                    continue
                if not new and self.pending[0] is action and \
                        self.released(action.edges[1].hi, start, action.land):
                    self.pending.pop(0)
                    self.apply(action)
                    continue
                if new and action.land.hi < take.lo:
                    return 'cut', action
                if new:
                    raise CaseError('LINK_RESET lands while the END record crosses to the core clock')
                raise CaseError('LINK_RESET clears during a frame')
        if self.regs.link_reset:
            return 'held', None
        if self.link_resets and self.link_resets[-1][1] is not None:
            clear = self.link_resets[-1][1]
            if not self.released(clear.hi - self.hold_late, start, clear):
                raise CaseError('frame starts before the link reset is released')
        return None, None

    def process_frame(self, data):
        start = self.now
        last = start + (len(data) - 1) * LINK_NS
        self.advance(start)
        state, action = self.link_reset_during(start, last)
        good, epoch, active, close, samples = parse_frame(data)

        if state == 'held':
            return
        if state == 'cut':
            for channel in samples:
                record = Span(start + (13 + 4 * channel) * LINK_NS + RECORD_EARLY,
                              start + (13 + 4 * channel) * LINK_NS + RECORD_LATE)
                if record.lo < action.land.hi:
                    side = self.buffer.channels[channel].side
                    if self.held_state(channel, side, record) is not False:
                        raise CaseError('frame cut by LINK_RESET writes a held side')
            self.pending.remove(action)
            self.apply(action)
            return
        # A frame whose records all arrive during an MBIST run is discarded. A frame
        # whose first record, the epoch number, comes after the run is received.
        if self.mbist_end is not None and not self.mbist_end.hi < start + LINK_NS + RECORD_EARLY:
            if self.mbist_start.hi < start and last + END_LATE < self.mbist_end.lo:
                return
            raise CaseError('frame during an MBIST run')

        for channel, value in samples.items():
            record = self.timeline.span(start + (13 + 4 * channel) * LINK_NS + RECORD_EARLY,
                                        start + (13 + 4 * channel) * LINK_NS + RECORD_LATE)
            side = self.buffer.channels[channel].side
            held = self.held_state(channel, side, record)
            self.buffer.sample(channel, value, held)

        end = self.timeline.span(last + END_EARLY, last + END_LATE)
        self.advance(end.lo)
        if good:
            self.regs.good_frames.add(end)
        else:
            self.regs.bad_frames.add(end)
            self.regs.event(CRC_ERROR, end)

        def side_held(channel, side):
            held = self.held_state(channel, side, end)
            if held is None:
                raise CaseError(f'channel {channel} closes a window while its side may be released')
            return held

        closes, gap = self.buffer.frame_end(good, epoch, active, close, side_held)
        if gap:
            self.regs.event(EPOCH_GAP, end)
        drops = [d for d in self.buffer.overruns if d is not False]
        if drops:
            self.regs.event(OVERRUN, end, optional=True not in drops)
        if closes:
            for pending in self.pending:
                if pending.span.lo > end.hi:
                    break
                if pending.kind == 'write' and (pending.addr in (0x08, 0x09) or
                                                (pending.addr == ADDR_ACTION and pending.data & 2)):
                    raise CaseError('CLASS write or GAIN_COMMIT races a window close')
        for entry in closes:
            self.close_window(entry, end)

    def close_window(self, entry, end):
        channel = entry.channel
        previous = self.held.get((channel, entry.side))
        if previous is not None and not previous.release.hi < end.lo:
            raise CaseError(f'channel {channel} closes a window into a side that may be held')

        cls = self.regs.channel_class(channel)
        bank = self.regs.active_bank
        gains = self.regs.gains(bank, cls)
        outcome = self.tracks[channel].process(entry.samples, entry.coast, entry.fresh,
                                               entry.elapsed, gains)

        flags = 0
        if outcome.bit_valid:
            flags |= FLAG_BIT_VALID
            flags |= FLAG_BIT if outcome.bit else 0
            flags |= FLAG_BIT_ERASED if outcome.bit_erased else 0
        flags |= FLAG_WINDOW_ERASED if entry.coast else 0
        flags |= FLAG_OVERRUN if entry.overrun is True else 0
        flags |= FLAG_RESTART if entry.fresh else 0
        data = build_command(channel, flags, outcome.best.phase, outcome.best.freq)
        mask = (1 << 96) - 1
        if entry.overrun is None:
            mask &= ~(FLAG_OVERRUN << 80)
            mask &= ~0xFFFF

        branches = self.survivors if entry.coast else 2 * self.survivors
        timing = self.lane.push(channel, bank, branches, end, bool(outcome.bit_valid))
        command = Command(data, mask, timing)
        command.entry = entry
        command.outcome = outcome
        timing.command = command
        self.commands.append(command)
        self.held[(channel, entry.side)] = timing

    # =========================================================================
    # Output
    # =========================================================================

    def stimulus_words(self):
        words = []
        mask = 0xFFFFFFFF
        for item in self.out:
            if isinstance(item, ReadItem):
                if item.mask is None:
                    raise CaseError('read never applied')
                if item.mask != mask:
                    mask = item.mask
                    words.append(word(OP_READ_MASK, mask))
                words.append(word(OP_SPI_READ, (item.addr << 32) | item.value))
            else:
                words.append(item)
        return words

    def duration_us(self):
        """Latest simulated time of the stimulus, in us."""
        return (self.elapsed + self.now) / 1000.0

    def sent(self):
        """Commands that reach the bench, whole or cut, in order."""
        return [c for c in self.commands if c.fate in ('sent', 'cut')]

    def expect_words(self):
        result = []
        for command in self.sent():
            value = int.from_bytes(bytes(command.data), 'big')
            result.append((command.mask << 96) | (value & command.mask))
        return result


def forming_bounds(survivors, data, clk_ns=CLK_NS):
    """Earliest and latest formation of the command of the window that the frame
    'data' closes right after rst_n, ns after the start of its last byte's cycle"""
    model = Model(survivors, clk_ns)
    model.op_reset(16)
    model.op_idle(3)
    start = model.now
    model.op_frame(list(data))
    formed = model.commands[-1].timing.formed
    last = start + (len(data) - 1) * LINK_NS
    return formed.lo - last, formed.hi - last
