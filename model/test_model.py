#!/usr/bin/env python3
# =============================================================================
# test_model.py : hand-computed checks of the model arithmetic
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frames import crc16, build_command, build_frame, parse_frame
from tracker import SINE, sin_cos, rotate, cordic, select_full, normalize, Context
from tracker import ChannelTrack, WindowBuffer, METRIC_LOW, METRIC_HIGH, CaseError
from registers import Registers, ADDR_ID, id_value
from timing import Timeline, Span, LaneTiming
from baryte_model import Model, Command


def test_crc():
    assert crc16(b'123456789') == 0x29B1
    assert crc16(b'') == 0xFFFF
    command = build_command(5, 0x0A, 0x12345678, 0xFFFFFFFE)
    assert command[:10] == [0x05, 0x0A, 0x12, 0x34, 0x56, 0x78, 0xFF, 0xFF, 0xFF, 0xFE]
    assert crc16(command[:10]) == command[10] << 8 | command[11]


def test_frame_fields():
    data = build_frame(0xFFFF, 0x80000001, 0x00000001, [(-1, 2)] * 32)
    assert len(data) == 140
    assert data[:10] == [0xFF, 0xFF, 0x80, 0, 0, 0x01, 0, 0, 0, 0x01]
    assert data[10:14] == [0xFF, 0xFF, 0x00, 0x02]
    good, epoch, active, close, samples = parse_frame(data)
    assert good and epoch == 0xFFFF and active == 0x80000001 and close == 1
    assert samples[31] == (-1, 2)
    assert not parse_frame(data[:139])[0]
    assert not parse_frame(data + [0])[0]


def test_table_and_rotate():
    assert SINE[0] == 0 and SINE[256] == 8191 and SINE[128] == 5792
    assert sin_cos(0) == (0, 8191)
    assert sin_cos(1 << 30) == (8191, 0)
    assert sin_cos(3 << 30) == (-8191, 0)

    # (1000 x 8191 + 4096) >>> 13 = 1000, and a quarter cycle turns I into -Q
    assert rotate(1000, 0, 0) == (1000, 0)
    assert rotate(1000, 0, 1 << 30) == (0, -1000)
    assert rotate(-32768, -32768, 0) == (-32764, -32764)


def test_cordic():
    # Traced by hand step by step: z ends at 7 and 16387
    assert cordic(0, 0) == 18177
    assert cordic(1000, 0) == 7
    assert cordic(0, 1000) == 16387
    assert cordic(-1000, 0) == 32775 - 65536


def metric_set(metrics):
    return [Context(metric=m) for m in metrics]


def test_selection_ties():
    # Fill b0..b3, b4 replaces b2 (lowest), b5 loses, b6 replaces b4 (lowest 5,
    # highest number), b7 ties the lowest entry and loses
    entries, best = select_full(metric_set([5, 5, 3, 7, 5, 3, 7, 5]), 4)
    assert [b for b, _ in entries] == [0, 1, 6, 3]
    assert best == 3
    kept = [ctx for _, ctx in entries]
    normalize(kept, best)
    assert [c.metric for c in kept] == [-2, -2, 0, 0]


def test_metric_saturation():
    entries, best = select_full(metric_set([METRIC_HIGH, METRIC_LOW, 0, -5, 7, METRIC_HIGH]), 3)
    assert [b for b, _ in entries] == [0, 4, 5]
    kept = [ctx for _, ctx in entries]
    normalize(kept, best)
    assert best == 0
    assert [c.metric for c in kept] == [0, 7 - METRIC_HIGH, 0]
    spread = metric_set([1000, METRIC_LOW, METRIC_LOW + 5])
    normalize(spread, 0)
    assert [c.metric for c in spread] == [0, METRIC_LOW, METRIC_LOW]


def test_coast_keeps_tracks():
    track = ChannelTrack(6)
    track.contexts = [Context(phase=n << 24, freq=n, metric=-n, history=n) for n in range(6)]
    outcome = track.process([None] * 20, True, False, 7, (0x1000, 0x200, 0x10))
    assert [c.phase for c in track.contexts] == [(n << 24) + 7 * n for n in range(6)]
    assert [c.history for c in track.contexts] == [(n << 1) | 1 for n in range(6)]
    assert outcome.word == 0x00A86420
    assert outcome.best_index == 0 and outcome.bit_valid == 0


def test_traceback_depth():
    track = ChannelTrack(4)
    for k in range(31):
        outcome = track.process([None] * 20, True, k == 0, 20, (0, 0, 0))
        assert outcome.bit_valid == 0
    outcome = track.process([None] * 20, True, False, 20, (0, 0, 0))
    assert (outcome.bit, outcome.bit_valid, outcome.bit_erased) == (0, 1, 1)


def test_eight_fresh_ties():
    # Fresh start at eight: b0 and b1 from survivor 0, b2 to b15 from the seven
    # parents at the floor, h = 0 at L + 3 and h = 1 at L. b8 replaces b7 (index 7),
    # b10 replaces b5 (index 5) and b12 replaces b3 (index 3). b14 only ties the
    # worst entry, b12 at L + 3, and is not kept.
    low = METRIC_LOW
    metrics = [5, -5] + [low + 3 if b % 2 == 0 else low for b in range(2, 16)]
    entries, best = select_full(metric_set(metrics), 8)
    assert [b for b, _ in entries] == [0, 1, 2, 12, 4, 10, 6, 8]
    assert best == 0
    word = 0
    for n, (branch, _) in enumerate(entries):
        word |= branch << (4 * n)
    assert word == 0x86A4C210
    kept = [ctx for _, ctx in entries]
    normalize(kept, best)
    assert [c.metric for c in kept] == [0, -10] + [low] * 6

    # Fourteen branches tied at the floor keep b0 to b7 in fill order
    entries, best = select_full(metric_set([0, 0] + [low] * 14), 8)
    assert [b for b, _ in entries] == list(range(8)) and best == 0


def test_eight_coast_and_nibble7():
    # A coasted window copies all eight survivors to their own indexes, and the
    # best is the highest metric, here index 7
    track = ChannelTrack(8)
    track.contexts = [Context(phase=n << 24, metric=n - 7, history=0) for n in range(8)]
    track.words = [0xE0000000] * 32
    track.words[2] = 0x70000000
    track.processed = 31
    outcome = track.process([None] * 20, True, False, 20, (0x1000, 0x200, 0x10))
    assert outcome.word == 0xECA86420
    assert [c.history for c in track.contexts] == [1] * 8
    assert outcome.best_index == 7

    # The walk stays on index 7 through the coasted words (nibble 0xE) and ends on
    # nibble 7 of the oldest word (trace 2), 0x7: parent 3, hypothesis 1
    assert (outcome.bit, outcome.bit_valid, outcome.bit_erased) == (1, 1, 0)
    assert id_value(8) == 0x42540408


def test_eight_tags():
    # Three tags at eight survivors, freed when the command has been formed. A full,
    # B and C coasted, D full, from an idle lane: A's last branch issues at 205 and
    # its formation comes no earlier than 205 + 200 + 64 = 469. D's first branch
    # takes the slot of B6 at 402 + 200, so its eleventh (D10) follows at 802.
    close = Span(0.0, 0.0)
    lane = LaneTiming(Timeline(), 8, 8.5)
    assert lane.sets == 3
    a = lane.push(1, 0, 16, close, True)
    lane.push(2, 0, 8, close, False)
    lane.push(3, 0, 8, close, False)
    lane.push(4, 0, 16, close, False)
    assert a.formed.lo == 469 * 8.5
    assert lane.issues[-6].lo == 802 * 8.5

    # After one full window A's last branch issues at 601, at the second turn of its
    # round, and D0 is due at 808. It waits for A's tag until 601 + 200 + 64 = 865,
    # so D10 follows at 1065 instead of 1008.
    lane = LaneTiming(Timeline(), 8, 8.5)
    lane.push(0, 0, 16, close, False)
    a = lane.push(1, 0, 16, close, True)
    lane.push(2, 0, 8, close, False)
    lane.push(3, 0, 8, close, False)
    lane.push(4, 0, 16, close, False)
    assert a.formed.lo == 865 * 8.5
    assert lane.issues[-6].lo == 1065 * 8.5


def frame(buffer, epoch, active, close, good=True, held=None):
    for channel in range(32):
        buffer.sample(channel, (0, 0), False)
    return buffer.frame_end(good, epoch, active, close, held)


def summary(closes):
    return [(e.channel, e.elapsed, e.coast, e.fresh) for e in closes]


def test_window_rules():
    buffer = WindowBuffer()
    assert frame(buffer, 7, 0b11, 0b11, good=False) == ([], False)
    assert not buffer.epoch_valid
    for epoch in range(100, 119):
        closes, gap = frame(buffer, epoch, 0b11, 0)
        assert not closes and not gap
    assert buffer.channels[0].count == 19

    # Close bit at count 20 on channel 0, count 20 without it on channel 1
    closes, _ = frame(buffer, 119, 0b11, 0b01)
    assert summary(closes) == [(0, 20, False, True), (1, 20, True, True)]

    # Close bit at count 18 on channel 1
    for epoch in range(120, 137):
        frame(buffer, epoch, 0b11, 0)
    closes, _ = frame(buffer, 137, 0b11, 0b10)
    assert summary(closes) == [(1, 18, True, False)]

    # Epoch 138 missing: channel 0 reaches 20 by the gap, channel 1 counts 2, damaged
    closes, gap = frame(buffer, 139, 0b11, 0)
    assert gap and summary(closes) == [(0, 20, True, False)]
    assert buffer.channels[1].count == 2 and buffer.channels[1].damaged

    # Gap of 26 crosses one window end on both, close bits ignored
    closes, _ = frame(buffer, 165, 0b11, 0b11)
    assert summary(closes) == [(0, 20, True, False), (1, 20, True, False)]
    assert [buffer.channels[c].count for c in (0, 1)] == [6, 8]

    # Repeated epoch: restart with a fresh damaged window at count 1
    closes, _ = frame(buffer, 165, 0b11, 0)
    assert summary(closes) == [(0, 20, True, False), (1, 20, True, False)]
    assert buffer.channels[1].fresh and buffer.channels[1].count == 1

    # Bad frame: next epoch, no close bits, every open window damaged
    closes, gap = frame(buffer, None, None, None, good=False)
    assert not closes and buffer.last_epoch == 166 and buffer.channels[0].damaged
    assert buffer.channels[0].count == 2

    # Gap of more than one window end: restart
    # Gap of more than one window end closes the fresh window opened above and
    # restarts, and channel 1 drops out without a command
    closes, _ = frame(buffer, 166 + 45, 0b01, 0)
    assert summary(closes) == [(0, 20, True, True)]
    assert buffer.channels[0].fresh and not buffer.channels[1].active


def test_close_into_held_side():
    buffer = WindowBuffer()
    frame(buffer, 10, 0b11, 0b11)
    assert [buffer.channels[c].side for c in (0, 1)] == [1, 1]
    frame(buffer, 11, 0b11, 0b11)

    # Side 0 of channel 1 still held: its close is discarded, the side kept
    closes, _ = frame(buffer, 12, 0b11, 0b11, held=lambda channel, side: channel == 1 and side == 0)
    assert summary(closes) == [(0, 1, True, False)]
    assert buffer.overruns == [False, False, True]
    window = buffer.channels[1]
    assert window.side == 0 and window.count == 0
    assert window.fresh and window.damaged and window.overrun is True

    # The next close of channel 1 is fresh and overrun
    closes, _ = frame(buffer, 13, 0b11, 0b10)
    assert [(e.channel, e.elapsed, e.coast, e.fresh, e.overrun) for e in closes] == [(1, 1, True, True, True)]


def test_id():
    # Bits 31:16 0x4254, bits 15:8 the base layer revision (4 in revision 4.0), bits 7:4
    # the metal revision (0 in revision 4.0), bits 3:0 SURVIVORS
    assert id_value(4) == 0x42540404
    assert id_value(4, revision=1) == 0x42540414
    assert id_value(3) == 0x42540403
    regs = Registers(4, Timeline())
    assert regs.read(ADDR_ID, Span(0.0, 0.0), True, False) == (0x42540404, 0xFFFFFFFF)

    # Baryte-TRK-C: base layer revision 5
    assert id_value(4, base_layers=5) == 0x42540504
    regs = Registers(4, Timeline(), base_layers=5)
    assert regs.read(ADDR_ID, Span(0.0, 0.0), True, False) == (0x42540504, 0xFFFFFFFF)
    assert Model(4, base_layers=5).regs.read(ADDR_ID, Span(0.0, 0.0), True, False)[0] == 0x42540504


def test_set_edge_count():
    # A command formed at -1000 ns whose frame falls at the link edge at 0 ns is
    # counted at a set edge up to 17 ns after that edge (first or second clk edge),
    # maybe up to 25.5 ns (third, metastable), never later. The set edge lies within
    # 17 ns (2 to 4 clk periods after edge 40).
    model = Model(4)
    assert (model.count_sure, model.count_late) == (17.0, 25.5)
    command = Command([0] * 12, 0, None)
    command.timing = type('T', (), {'formed': Span(-1200.0, -1000.0), 'pins': Span(0.0, 0.0)})()
    command.fate = 'sent'
    model.commands.append(command)
    assert (model.core_end(command).lo, model.core_end(command).hi) == (17.0, 25.5)
    assert model.core_holds(Span(-18.7, -1.7)) is True
    assert model.core_holds(Span(-8.0, 9.0)) is True
    assert model.core_holds(Span(1.3, 18.3)) is None
    assert model.core_holds(Span(21.3, 38.3)) is None
    assert model.core_holds(Span(25.6, 42.6)) is False
    assert model.core_holds(Span(-1110.0, -1093.0)) is None
    assert model.core_holds(Span(-1300.0, -1283.0)) is False

    # A command discarded as it was formed, or emptied by a reset, is not counted
    command.logged = True
    assert model.core_holds(Span(-18.7, -1.7)) is False
    command.logged = False
    command.gone = True
    assert model.core_holds(Span(-18.7, -1.7)) is False

    # A command that a set edge empties or cuts off is counted up to that edge
    lost = Command([0] * 12, 0, None)
    lost.timing = type('T', (), {'formed': Span(-1200.0, -1000.0), 'pins': Span(30.0, 30.0)})()
    model.sweep_lost(lost, 'cut', 30.0)
    model.commands.append(lost)
    assert model.core_holds(Span(21.3, 38.3)) is True
    assert model.core_holds(Span(10000.0, 10017.0)) is True


def test_beat():
    # 140 bytes, 6 idle cycles and a stop of 337 periods (338 cycles) take 484 link
    # cycles. With at least 700 idle cycles after them the step is padded to 1190
    # cycles, 70 beats of 17.
    model = Model(4)
    model.op_beat(0, 17)
    assert model.out == []
    model.op_frame([0] * 140)
    model.op_idle(6)
    model.op_write(0x01, 1)
    model.out.append(0x0B << 56 | 337)
    model.op_beat(700, 17)
    assert model.out[-1] == (0x02 << 56 | 706)

    # A wait has no fixed length
    model.op_spi_wait()
    try:
        model.op_beat(10, 17)
    except CaseError:
        pass
    else:
        raise AssertionError('beat across a wait accepted')


def test_forming_check():
    # Each step records edge 40, the set edge bounds and the formation bounds, ns after
    # the frame's last byte. The FIFO takes the command 1754 ns after it at the earliest
    # and 1844 ns at the latest, so the set edges must run from at most 1754 ns to at
    # least 1844 ns, with edge 40 moving by less than one clk period.
    model = Model(4)

    def sweep(first, last, step, latest=1835.5):
        model.forming = [(float(edge), edge + 17.0, edge + 34.0, 1745.5, latest)
                         for edge in range(first, last + 1, step)]

    sweep(1720, 1832, 8)
    model.op_forming_check()

    # Late start, early end, a step of 9 ns, different formation bounds
    failing = [(1721, 1832, 8), (1720, 1824, 8), (1720, 1837, 9)]
    for first, last, step in failing:
        sweep(first, last, step)
        try:
            model.op_forming_check()
        except CaseError:
            continue
        raise AssertionError(f'forming sweep {first} to {last} by {step} accepted')
    sweep(1720, 1832, 8)
    model.forming[-1] = model.forming[-1][:4] + (1836.0,)
    try:
        model.op_forming_check()
    except CaseError:
        pass
    else:
        raise AssertionError('forming steps with different bounds accepted')


def test_period():
    # At the 125 MHz grade every bound counted in clk periods follows the period
    model = Model(4, clk_ns=8.0)
    assert (model.hold_early, model.hold_late) == (16.0, 32.0)
    assert (model.take_early, model.take_late) == (86.0, 154.0)
    assert (model.count_sure, model.count_late) == (16.0, 24.0)

    # The forming sweep's 8 ns step of the 117.6 MHz grade is a whole clk period there
    def sweep(step):
        model.forming = [(float(edge), edge + 16.0, edge + 32.0, 1745.5, 1835.5)
                         for edge in range(1720, 1833, step)]

    sweep(7)
    model.op_forming_check()
    sweep(8)
    try:
        model.op_forming_check()
    except CaseError:
        pass
    else:
        raise AssertionError('forming sweep by one clk period accepted at 8.0 ns')


TESTS = [test_crc, test_frame_fields, test_table_and_rotate, test_cordic, test_selection_ties,
         test_metric_saturation, test_coast_keeps_tracks, test_traceback_depth, test_window_rules,
         test_close_into_held_side, test_id, test_set_edge_count, test_beat, test_forming_check,
         test_period, test_eight_fresh_ties, test_eight_coast_and_nibble7, test_eight_tags]

if __name__ == '__main__':
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f'PASS {test.__name__}')
        except AssertionError as error:
            failed += 1
            print(f'FAIL {test.__name__} {error}')
    print('MODEL TEST FAIL' if failed else 'MODEL TEST PASS')
    sys.exit(1 if failed else 0)
