#!/usr/bin/env python3
# =============================================================================
# reset_window_check.py : the core reset of reset_core_s8 meets its branch in L2
# =============================================================================
"""reset_core_s8 catches a lane whose L2 valid bit misses rst_n only because the
reset of its section 'lane' falls while L2 holds the last epoch of the last
branch of a coasted window of tag 0. Channel 0's coasted window takes tag 0
again after the reset, and a stale L2 update that rst_n missed ends it before
its own branches arrive. An update of another branch or epoch in L2 changes
nothing that the bench sees, so L2's valid bit alone does not say whether the
case still catches the fault: it is set a few cycles before and after as well.

'judge' reads a log of the locked testbench with reset_window_monitor as a
second top and checks the L2 state at the first fall of the lane's reset after
the section's comment. 'move' writes a copy of a case with the link idle count
before that comment changed, so that the reset falls earlier or later."""

import argparse
import os
import re
import shutil
import sys

OP_LINK_IDLE = 0x02
OP_COMMENT   = 0x0E

SECTION = re.compile(r'^section (\S+)\s+at (\d+) ns$')
SIZES = re.compile(r'^reset-window: lane survivors (\d+) epochs (\d+)$')
FALL = re.compile(r'^reset-window: fall (\d+) at ([0-9.]+) ns, clk cycle (\d+), '
                  r'L2 valid ([01xz]) tag (\S+) branch (\S+) epoch (\S+)$')
FALLS = re.compile(r'^reset-window: (\d+) falls of the lane\'s reset$')
SUMMARY = re.compile(r'^SUMMARY test=(\S+): (\d+) of (\d+) commands, .* (\d+) errors, \d+ ns$')
SIMULATOR = re.compile(r'^ERROR: (\S+):\d+: ')


def comment_word(text):
    raw = text.encode('ascii')[:7].ljust(7, b' ')
    return (OP_COMMENT << 56) | int.from_bytes(raw, 'big')


# =============================================================================
# Judge
# =============================================================================

def judge(args):
    failures = []
    sizes = None
    section = None
    fall = None
    falls = None
    summary = None
    verdict = None
    simulator = []
    try:
        with open(args.log, errors='replace') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f'no log: {error}')

    for line in lines:
        if match := SECTION.match(line):
            section = match.group(1)
        elif match := SIZES.match(line):
            sizes = (int(match.group(1)), int(match.group(2)))
        elif match := FALL.match(line):
            if section == args.section and fall is None:
                fall = match.groups()
        elif match := FALLS.match(line):
            falls = int(match.group(1))
        elif match := SUMMARY.match(line):
            summary = (match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)))
        elif line in ('BENCH PASS', 'BENCH FAIL'):
            verdict = line
        elif match := SIMULATOR.match(line):
            if match.group(1) != 'tb/baryte_tb.sv' and not match.group(1).endswith('/tb/baryte_tb.sv'):
                simulator.append(line.strip())

    # A whole run of the case, whatever its bench verdict
    if summary is None or summary[0] != args.case:
        failures.append(f'no summary of a run of {args.case}')
    elif summary[1] != summary[2]:
        failures.append(f'the run ended after {summary[1]} of {summary[2]} commands')
    if verdict is None or falls is None:
        failures.append('the run did not reach its end')
    for line in simulator[:5]:
        failures.append(f'an assertion of the design failed: {line}')
    if sizes is None:
        failures.append('no lane sizes in the log')

    if fall is None:
        failures.append(f'no fall of the lane\'s reset in section {args.section}')
    elif sizes is not None:
        number, time, cycle, valid, tag, branch, epoch = fall
        want_branch, want_epoch = sizes[0] - 1, sizes[1] - 1
        print(f'reset-window: {args.case}: section {args.section}: the lane\'s reset falls at {time} ns '
              f'(clk cycle {cycle}) with L2 valid {valid}, tag {tag}, branch {branch}, epoch {epoch}')
        if valid != '1':
            failures.append(f'L2 holds no branch (valid {valid}) when the reset falls')
        elif (tag, branch, epoch) != (str(args.tag), str(want_branch), str(want_epoch)):
            failures.append(f'L2 holds tag {tag} branch {branch} epoch {epoch}, not the last coasted branch '
                            f'{want_branch} of tag {args.tag} at its last epoch {want_epoch}')

    if summary is not None and summary[0] == args.case and verdict is not None:
        print(f'reset-window: {args.case}: the bench in this four-state run: {verdict}, {summary[3]} errors '
              f'(the case\'s verdict is the sign-off bench\'s)')
    for failure in failures:
        print(f'reset-window: {args.case}: FAIL, {failure}')
    print(f'reset-window: {args.case}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


# =============================================================================
# Moved copy
# =============================================================================

def move(args):
    source = os.path.join(args.cases, args.case)
    with open(os.path.join(source, 'stim.hex')) as handle:
        lines = handle.read().splitlines()
    marker = f'{comment_word(args.section):016x}'
    found = [n for n, line in enumerate(lines) if line.strip().lower() == marker]
    if len(found) != 1:
        raise SystemExit(f'{source}: {len(found)} comments {args.section!r}, one expected')
    index = found[0] - 1
    value = int(lines[index], 16)
    if value >> 56 != OP_LINK_IDLE:
        raise SystemExit(f'{source}: no link idle count before the comment {args.section!r}')
    count = value & 0xFFFFFFFF
    moved = count + args.cycles
    if moved < 1 or args.cycles == 0:
        raise SystemExit(f'cannot move the idle count {count} by {args.cycles}')
    lines[index] = f'{(OP_LINK_IDLE << 56) | moved:016x}'
    target = os.path.join(args.out, args.case)
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, 'stim.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    shutil.copyfile(os.path.join(source, 'expect.hex'), os.path.join(target, 'expect.hex'))
    print(f'reset-window: {args.case} copied to {target} with {moved} idle link cycles in place of {count} '
          f'before section {args.section}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='The L2 state at the core reset of a section of a case.')
    commands = parser.add_subparsers(dest='command', required=True)

    check = commands.add_parser('judge', help='judge a log of the testbench with reset_window_monitor')
    check.add_argument('log')
    check.add_argument('--case', required=True)
    check.add_argument('--section', default='lane')
    check.add_argument('--tag', type=int, default=0)

    copy = commands.add_parser('move', help='write a copy of a case with the reset of a section moved')
    copy.add_argument('case')
    copy.add_argument('--cases', default='tests/cases')
    copy.add_argument('--out', required=True)
    copy.add_argument('--section', default='lane')
    copy.add_argument('--cycles', type=int, required=True, help='link cycles added to the idle count, or taken off')

    args = parser.parse_args()
    return judge(args) if args.command == 'judge' else move(args)


if __name__ == '__main__':
    sys.exit(main())
