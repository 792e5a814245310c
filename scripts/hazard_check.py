#!/usr/bin/env python3
# =============================================================================
# hazard_check.py : judges the eight-survivor hazard monitor logs
# =============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

BURST_LIMIT = 11760

RUN = re.compile(r'^hazard: run (\d+) starts (\d+) first (\d+) last (\d+) span (\d+) idle_turns (\d+) '
                 r'stall_turns (\d+) tag_wait_cycles (\d+) channel_wait_cycles (\d+) slots((?: \d+){10})$')
DECISION = re.compile(r'^hazard: decision channel (\d+) trace (\d+) word ([0-9a-fx]{8})$')
DROP = re.compile(r'^hazard: drop channel (\d+) cycle (\d+)$')
WORD_511 = re.compile(r'^hazard: context word 511 reads (\d+) writes (\d+)$')
NIBBLE = re.compile(r'^hazard: nibble 7 reads (\d+), at the last step (\d+)$')
SUMMARY = re.compile(r'^SUMMARY test=(\w+): (\d+) of (\d+) commands')
FIGURE = re.compile(r'^FIGURE burst_cycles (\d+)$')


class Log:
    def __init__(self, path):
        self.runs = []
        self.decisions = []
        self.drops = []
        self.word_511 = None
        self.nibble = None
        self.summary = None
        self.passed = False
        self.burst = None
        section = None
        with open(path, errors='replace') as handle:
            for line in handle:
                line = line.rstrip('\n')
                if line.startswith('section '):
                    section = line.split()[1]
                elif match := RUN.match(line):
                    values = [int(v) for v in match.groups()[:9]]
                    slots = [int(v) for v in match.group(10).split()]
                    self.runs.append(dict(zip(('run', 'starts', 'first', 'last', 'span', 'idle', 'stall',
                                               'tag_wait', 'channel_wait'), values), slots=slots))
                elif match := DECISION.match(line):
                    self.decisions.append((int(match.group(1)), match.group(3)))
                elif match := DROP.match(line):
                    self.drops.append((section, int(match.group(1)), int(match.group(2))))
                elif match := WORD_511.match(line):
                    self.word_511 = (int(match.group(1)), int(match.group(2)))
                elif match := NIBBLE.match(line):
                    self.nibble = (int(match.group(1)), int(match.group(2)))
                elif match := SUMMARY.match(line):
                    self.summary = (match.group(1), int(match.group(2)), int(match.group(3)))
                elif match := FIGURE.match(line):
                    self.burst = int(match.group(1))
                elif line == 'BENCH PASS':
                    self.passed = True


def model_words(name):
    """(channel, decision word) of every processed window of a case, in queue order"""
    import gen_cases
    builder = getattr(gen_cases, 'case_' + name.removesuffix('_s8'))
    model = gen_cases.run_case(builder(8.5, 8))[2]
    return [(c.entry.channel, f'{c.outcome.word:08x}') for c in model.commands]


# =============================================================================
# Checks by case
# =============================================================================

def check_workload(log, failures):
    full = [r for r in log.runs if r['starts'] == 512]
    if len(full) != 3:
        failures.append(f'{len(full)} runs of 512 branch starts, 3 expected')
    for run in full:
        print(f'hazard-check: workload run {run["run"]}: span {run["span"]} cycles, idle turns {run["idle"]}')
        if run['idle'] != 0:
            failures.append(f'run {run["run"]}: {run["idle"]} idle slot turns in a burst of full windows')


def check_coast(log, failures):
    adjacent = [r for r in log.runs if r['starts'] == 30 * 16 + 2 * 8]
    if len(adjacent) != 1:
        failures.append(f'{len(adjacent)} runs of 496 branch starts, 1 expected')
        return
    run = adjacent[0]
    stalled = [(slot, turns) for slot, turns in enumerate(run['slots']) if turns]
    print(f'hazard-check: adjacent coasted windows: span {run["span"]} cycles, idle turns {run["idle"]}, '
          f'stalled slots {stalled}, tag wait {run["tag_wait"]} cycles, burst {log.burst} cycles')

    # Two slots wait for the oldest window's tag, each for a few turns
    if len(stalled) != 2 or not all(3 <= turns <= 8 for _, turns in stalled):
        failures.append(f'stalled slots {stalled}, two slots of 3 to 8 turns expected')
    if run['idle'] != run['stall'] or run['tag_wait'] == 0 or run['channel_wait'] != 0:
        failures.append('idle turns other than the wait for a tag')
    if log.burst is None or log.burst > BURST_LIMIT:
        failures.append(f'burst {log.burst} cycles, at most {BURST_LIMIT}')

    if not log.nibble or log.nibble[1] == 0:
        failures.append(f'no walk ends on nibble 7: {log.nibble}')
    expected = model_words('coast_s8')
    if log.decisions != expected:
        differ = next((n for n, (a, b) in enumerate(zip(log.decisions, expected)) if a != b), None)
        failures.append(f'decision words: {len(log.decisions)} written, {len(expected)} in the model, '
                        f'first difference at window {differ}')
    else:
        coasted = sum(1 for _, word in expected if word == 'eca86420')
        print(f'hazard-check: {len(expected)} decision words equal the model, {coasted} of them coasted '
              f'copies of 8 branches, nibble 7 read {log.nibble[0]} times ({log.nibble[1]} at the last step)')


def check_overrun(log, failures):
    behind = [cycle for section, channel, cycle in log.drops if section == 'behind' and channel == 31]
    print(f'hazard-check: channel 31 behind the burst: {len(behind)} samples dropped')
    if not 14 <= len(behind) <= 17:
        failures.append(f'{len(behind)} samples of channel 31 dropped behind the burst, 14 to 17 expected')


CHECKS = {'workload_s8': check_workload, 'coast_s8': check_coast, 'overrun_s8': check_overrun}


def main():
    parser = argparse.ArgumentParser(description='Judges a hazard monitor log of the locked testbench.')
    parser.add_argument('log')
    parser.add_argument('--case', required=True, choices=sorted(CHECKS))
    parser.add_argument('--allow-bench-fail', action='store_true',
                        help='judge the monitor figures of a run whose bench verdict is taken elsewhere')
    args = parser.parse_args()

    failures = []
    log = Log(args.log)
    if log.summary is None or log.summary[0] != args.case or log.summary[1] != log.summary[2]:
        failures.append(f'no complete run of {args.case}: {log.summary}')
    if not log.passed and not args.allow_bench_fail:
        failures.append('the bench did not pass')
    if log.word_511 is None or min(log.word_511) == 0:
        failures.append(f'context word 511 not both written and read: {log.word_511}')
    else:
        print(f'hazard-check: context word 511 read {log.word_511[0]} and written {log.word_511[1]} times')
    CHECKS[args.case](log, failures)

    for failure in failures:
        print(f'hazard-check: {args.case}: FAIL, {failure}')
    print(f'hazard-check: {args.case}: {"FAIL" if failures else "PASS"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
