#!/usr/bin/env python3
# =============================================================================
# memory_reach_check.py : judges the memory reach monitor logs of Baryte-TRK-C
# =============================================================================
"""Reads the log of a bench run with tests/memory_reach_monitor.sv as a second
top and fails unless the case ran complete (and passed, unless its verdict is
taken elsewhere) and:
- every context SRAM reads and writes word 255 at its macro pins, as often as
  the core reads and writes its 9-bit address 255 on it;
- no core address above 255 reaches a context SRAM;
- the traceback SRAMs write and read decision words with a nonzero nibble 3
  (bits 15:12), reads give back the nibble 3 last written at their address,
  and no read of a written address gives back another word.
A missing monitor line, an unparsed monitor line or a count of zero fails. The
walk steps that take nibble 3 are printed and not judged here: coast_c's walks
never pass survivor 3, and make walks judges the walk case's indices."""

import argparse
import re
import sys

CTX_MACROS = 5
TB_MACROS = 2

CONTEXT = re.compile(r'^reach: context macro (\d+) word 255 reads (\d+) writes (\d+), core address 255 reads (\d+) '
                     r'writes (\d+), above 255 reads (\d+) writes (\d+)$')
TRACEBACK = re.compile(r'^reach: traceback macro (\d+) writes (\d+) nibble 3 nonzero (\d+), reads (\d+) '
                       r'nibble 3 nonzero (\d+), nibble 3 as written (\d+), other word (\d+)$')
WALK = re.compile(r'^reach: walk steps on nibble 3 (\d+)$')
SUMMARY = re.compile(r'^SUMMARY test=(\w+): (\d+) of (\d+) commands')


class Log:
    def __init__(self, path):
        self.context = {}
        self.traceback = {}
        self.walk = None
        self.summary = None
        self.passed = False
        self.unparsed = []
        with open(path, errors='replace') as handle:
            for line in handle:
                line = line.rstrip('\n')
                if match := CONTEXT.match(line):
                    values = [int(v) for v in match.groups()]
                    self.context[values[0]] = dict(zip(('reads', 'writes', 'core_reads', 'core_writes',
                                                        'above_reads', 'above_writes'), values[1:]))
                elif match := TRACEBACK.match(line):
                    values = [int(v) for v in match.groups()]
                    self.traceback[values[0]] = dict(zip(('writes', 'nibble3_writes', 'reads', 'nibble3_reads',
                                                          'nibble3_back', 'other_word'), values[1:]))
                elif match := WALK.match(line):
                    self.walk = int(match.group(1))
                elif line.startswith('reach: '):
                    self.unparsed.append(line)
                elif match := SUMMARY.match(line):
                    self.summary = (match.group(1), int(match.group(2)), int(match.group(3)))
                elif line == 'BENCH PASS':
                    self.passed = True


def judge(log, case, allow_bench_fail):
    failures = []
    if log.summary is None or log.summary[0] != case or log.summary[1] != log.summary[2]:
        failures.append(f'no complete run of {case}: {log.summary}')
    if not log.passed and not allow_bench_fail:
        failures.append('the bench did not pass')
    for line in log.unparsed:
        failures.append(f'unparsed monitor line: {line}')

    for n in range(CTX_MACROS):
        counts = log.context.get(n)
        if counts is None:
            failures.append(f'no line of context macro {n}')
            continue
        print(f'memory-reach: context macro {n}: word 255 read {counts["reads"]} and written {counts["writes"]} '
              f'times at the pins, core address 255 read {counts["core_reads"]} and written '
              f'{counts["core_writes"]} times')
        if counts['reads'] == 0 or counts['writes'] == 0:
            failures.append(f'context macro {n}: word 255 not both read and written at the pins')
        if (counts['reads'], counts['writes']) != (counts['core_reads'], counts['core_writes']):
            failures.append(f'context macro {n}: word 255 taken {counts["reads"]}/{counts["writes"]} times at '
                            f'the pins, core address 255 {counts["core_reads"]}/{counts["core_writes"]} times')
        if counts['above_reads'] or counts['above_writes']:
            failures.append(f'context macro {n}: core addresses above 255 read {counts["above_reads"]} and '
                            f'written {counts["above_writes"]} times')

    nibble3_writes = nibble3_reads = nibble3_back = 0
    for n in range(TB_MACROS):
        counts = log.traceback.get(n)
        if counts is None:
            failures.append(f'no line of traceback macro {n}')
            continue
        print(f'memory-reach: traceback macro {n}: {counts["writes"]} words written, {counts["nibble3_writes"]} '
              f'with a nonzero nibble 3; {counts["reads"]} read, {counts["nibble3_reads"]} with a nonzero nibble 3, '
              f'{counts["nibble3_back"]} of them as written, {counts["other_word"]} reads of another word')
        nibble3_writes += counts['nibble3_writes']
        nibble3_reads += counts['nibble3_reads']
        nibble3_back += counts['nibble3_back']
        if counts['other_word']:
            failures.append(f'traceback macro {n}: {counts["other_word"]} reads give back another word than '
                            f'the one written')
    if nibble3_writes == 0:
        failures.append('no decision word with a nonzero nibble 3 written')
    if nibble3_reads == 0:
        failures.append('no decision word with a nonzero nibble 3 read')
    if nibble3_back == 0:
        failures.append('no read gives back a nonzero nibble 3 as written')
    if log.walk is None:
        failures.append('no line of the walk steps')
    else:
        print(f'memory-reach: {log.walk} walk steps take nibble 3 (not judged)')
    return failures


def main():
    parser = argparse.ArgumentParser(description='Judges a memory reach monitor log of the locked testbench.')
    parser.add_argument('log')
    parser.add_argument('--case', required=True, help='case name that the log must show complete')
    parser.add_argument('--allow-bench-fail', action='store_true',
                        help='judge the monitor figures of a run whose bench verdict is taken elsewhere')
    args = parser.parse_args()

    try:
        log = Log(args.log)
    except OSError as error:
        print(f'memory-reach: {args.case}: FAIL, {error}')
        sys.exit(1)
    failures = judge(log, args.case, args.allow_bench_fail)
    for failure in failures:
        print(f'memory-reach: {args.case}: FAIL, {failure}')
    print(f'memory-reach: {args.case}: {"FAIL" if failures else "PASS"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
