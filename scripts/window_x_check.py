#!/usr/bin/env python3
# =============================================================================
# window_x_check.py : a four-state bench run without unknown window reads
# =============================================================================
"""Judges a log of the locked testbench run with the window read monitor of
tests/window_reads.sv. A run passes when the simulator exits with 0, the bench
receives every expected command and passes with no error, both window SRAMs
report their reads and none of them returned an unknown half, and every line of
the log is understood. The first unknown window read and the first unknown
output are printed with the section of the case in which they fall."""

import argparse
import re
import sys

WINDOW_MACROS = ('u_win0', 'u_win1')

START = re.compile(r'^baryte_tb: test (\S+), \d+ stimulus entries, \d+ expected commands, clk period [0-9.]+ ns$')
SECTION = re.compile(r'^section (\S+)\s+at (\d+) ns$')
ERROR = re.compile(r'^ERROR at ([0-9.]+) ns: (.*)$')
NOTE = re.compile(r'^note at [0-9.]+ ns: .*$')
FIGURE = re.compile(r'^FIGURE \w+ \d+$')
SUMMARY = re.compile(r'^SUMMARY test=(\S+): (\d+) of (\d+) commands, (\d+) command errors, .*, (\d+) output errors, '
                     r'(\d+) errors, \d+ ns$')
READ = re.compile(r'^window-reads: \S*\.(u_win\d)\.u_macro\.u_window_reads read channel (\d+) word (\d+) unknown '
                  r'(lower half|upper half|both halves) at ([0-9.]+) ns$')
READS = re.compile(r'^window-reads: \S*\.(u_win\d)\.u_macro\.u_window_reads (\d+) reads, (\d+) unknown$')
WINDOW = re.compile(r'^window-reads: window channel \d+ side \d+ (coasted|good) elapsed \d+, .*$')
WINDOWS = re.compile(r'^window-reads: (\d+) windows of the lane read an unknown word$')
SIMULATOR = re.compile(r'^ERROR: \S+:\d+: .*$')
SCOPE = re.compile(r'^\s+Time: \d+\s+Scope: \S+$')
UNKNOWN = ('unknown output:', 'command link unknown:')


def place(section):
    return f'in section {section}' if section else 'before the first section'


def main():
    parser = argparse.ArgumentParser(description='Judges a four-state bench run for unknown window reads.')
    parser.add_argument('log')
    parser.add_argument('--case', required=True, help='case name that the bench must report')
    parser.add_argument('--status', type=int, required=True, help='exit status of the simulator')
    args = parser.parse_args()

    name = f'window-x: {args.case}'
    failures = []
    if args.status != 0:
        failures.append(f'the simulator exited with status {args.status}')
    try:
        with open(args.log, errors='replace') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f'no log: {error}')

    section = None
    started = None
    summary = None
    verdict = []
    reads = {}
    first_read = None
    unknown_outputs = 0
    first_output = None
    errors = 0
    first_error = None
    windows = []
    simulator = []
    strange = []
    for number, line in enumerate(lines, 1):
        if match := START.match(line):
            started = match.group(1)
        elif match := SECTION.match(line):
            section = match.group(1)
        elif match := ERROR.match(line):
            errors += 1
            if any(match.group(2).startswith(text) for text in UNKNOWN):
                unknown_outputs += 1
                if first_output is None:
                    first_output = (match.group(1), section, match.group(2))
            elif first_error is None:
                first_error = (match.group(1), section, match.group(2))
        elif line == 'ERROR further errors are counted but not printed' or NOTE.match(line) or FIGURE.match(line):
            pass
        elif match := SUMMARY.match(line):
            summary = match.groups()
        elif line in ('BENCH PASS', 'BENCH FAIL'):
            verdict.append(line)
        elif match := READ.match(line):
            if first_read is None:
                first_read = match.groups() + (section,)
        elif match := READS.match(line):
            reads[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif WINDOW.match(line):
            windows.append(line.removeprefix('window-reads: '))
        elif WINDOWS.match(line):
            pass
        elif SIMULATOR.match(line):
            simulator.append(line.strip())
        elif SCOPE.match(line):
            pass
        else:
            strange.append(f'line {number} not understood: {line.strip()}')

    # The bench
    if started != args.case:
        failures.append(f'the bench did not start the case {args.case}')
    if summary is None or summary[0] != args.case:
        failures.append(f'no summary of {args.case}')
    else:
        received, expected, command_errors, output_errors, total = (int(v) for v in summary[1:])
        print(f'{name}: {received} of {expected} commands, {command_errors} command errors, '
              f'{output_errors} output errors, {total} errors')
        if received != expected:
            failures.append(f'{received} of {expected} commands received')
    if verdict != ['BENCH PASS']:
        failures.append(f'bench verdict {" ".join(verdict) or "missing"}')
    if unknown_outputs:
        time, where, text = first_output
        failures.append(f'{unknown_outputs} of the {errors} errors printed are for unknown outputs, the first at {time} ns '
                        f'{place(where)}: {text}')
    if errors > unknown_outputs:
        time, where, text = first_error
        failures.append(f'{errors - unknown_outputs} of the {errors} errors printed are others, the first at {time} ns '
                        f'{place(where)}: {text}')
    for line in simulator[:5]:
        failures.append(f'simulator: {line}')

    # The window SRAMs
    for macro in WINDOW_MACROS:
        if macro not in reads:
            failures.append(f'no read count of {macro}')
            continue
        total, unknown = reads[macro]
        print(f'{name}: {macro} {total} reads, {unknown} with an unknown half')
        if total == 0:
            failures.append(f'{macro} was never read')
        if unknown:
            failures.append(f'{unknown} reads of {macro} returned an unknown half')
    if first_read is not None:
        macro, channel, word, halves, time, where = first_read
        epochs = f'epochs {2 * int(word)} and {2 * int(word) + 1}'
        print(f'{name}: first unknown window read: {macro} channel {channel} word {word} ({epochs}), {halves} '
              f'unknown, at {time} ns {place(where)}')
    for window in windows[:3]:
        print(f'{name}: {window}')
    if len(windows) > 3:
        print(f'{name}: {len(windows) - 3} more windows of the lane read an unknown word')
    failures.extend(strange[:10])

    for failure in failures:
        print(f'{name}: FAIL, {failure}')
    print(f'{name}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
