#!/usr/bin/env python3
# =============================================================================
# walk_check.py : judges the walk monitor's counts of survivor indices
# =============================================================================
"""Reads the log of a bench run with tests/walk_monitor.sv as a second top and
fails unless:
- the case ran complete and the bench passed (unless --allow-bench-fail);
- the monitor printed its eight index lines and its unknown line, and no other
  'walk:' line, and no step held an unknown index or step number;
- for every survivor index n from 0 to SURVIVORS - 1, the walks that start at
  n, the steps 1 to 30 that take nibble n and the last steps that take it are
  each above zero, and no walk takes an index at or above SURVIVORS;
- the counts equal those of the reference model on the same case.
The model's counts come from running the case's builder in model/gen_cases.py
at the part's SURVIVORS and period. With --model-only the log is not read: the
model's counts over the named cases are printed and judged the same way, which
shows which indices a set of cases leaves untaken."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

KINDS = ('start', 'inside', 'last')
INDEX = re.compile(r'^walk: index (\d) start (\d+) inside (\d+) last (\d+)$')
UNKNOWN = re.compile(r'^walk: steps with an unknown index or step (\d+)$')
SUMMARY = re.compile(r'^SUMMARY test=(\w+): (\d+) of (\d+) commands')


def read_log(path):
    counts = {kind: [None] * 8 for kind in KINDS}
    log = {'counts': counts, 'unknown': None, 'summary': None, 'passed': False, 'failed': False,
           'unparsed': []}
    with open(path, errors='replace') as handle:
        for line in handle:
            line = line.rstrip('\n')
            if match := INDEX.match(line):
                n = int(match.group(1))
                for kind, value in zip(KINDS, match.groups()[1:]):
                    counts[kind][n] = int(value)
            elif match := UNKNOWN.match(line):
                log['unknown'] = int(match.group(1))
            elif line.startswith('walk: '):
                log['unparsed'].append(line)
            elif match := SUMMARY.match(line):
                log['summary'] = (match.group(1), int(match.group(2)), int(match.group(3)))
            elif line == 'BENCH PASS':
                log['passed'] = True
            elif line == 'BENCH FAIL':
                log['failed'] = True
    return log


def base_name(case):
    """The builder's name of a case: walk_s8, walk_c and walk_125 are 'walk'"""
    return re.sub(r'_(s\d|c|\d{3})$', '', case)


def model_counts(cases, survivors, period, base_layers):
    """The model's walk counts summed over the named cases"""
    import gen_cases
    builders = {builder.__name__.removeprefix('case_'): builder for builder in gen_cases.CASES}
    total = {kind: [0] * survivors for kind in KINDS}
    for case in cases:
        name = base_name(case)
        if name not in builders:
            raise SystemExit(f'walk-check: FAIL, no case builder for {case}')
        built = builders[name](period, survivors)
        model = gen_cases.run_case(built, base_layers)[2]
        counts = gen_cases.walk_counts(model)
        for kind in KINDS:
            for n in range(survivors):
                total[kind][n] += counts[kind][n]
    return total


def judge_counts(label, counts, survivors, failures):
    for n in range(8):
        values = [counts[kind][n] for kind in KINDS]
        if n >= survivors:
            if any(value for value in values if value is not None):
                failures.append(f'index {n} is taken at {survivors} survivors: {values}')
            continue
        print(f'{label}: index {n}: start {values[0]}, inside {values[1]}, last {values[2]}')
        for kind, value in zip(KINDS, values):
            if value is None:
                failures.append(f'no monitor count for index {n}')
                break
            if value == 0:
                failures.append(f'no walk takes nibble {n} at its {kind}')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('log', nargs='?', help='log of the bench run with walk_monitor')
    parser.add_argument('--case', required=True, action='append',
                        help='case of the run (with --model-only, every case to count; may repeat)')
    parser.add_argument('--survivors', type=int, required=True)
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--base-layers', type=int, required=True)
    parser.add_argument('--allow-bench-fail', action='store_true',
                        help='judge the counts of a run whose bench verdict is taken elsewhere')
    parser.add_argument('--model-only', action='store_true', help='judge the model\'s counts, read no log')
    args = parser.parse_args()
    label = 'walk-check: ' + ' '.join(args.case)
    failures = []

    expect = model_counts(args.case, args.survivors, args.period, args.base_layers)
    if args.model_only:
        judge_counts(label + ' (model)', {kind: expect[kind] + [0] * (8 - args.survivors) for kind in KINDS},
                     args.survivors, failures)
    else:
        if not args.log or len(args.case) != 1:
            parser.error('a log and one case are needed unless --model-only is given')
        case = args.case[0]
        log = read_log(args.log)
        summary = log['summary']
        if summary is None or summary[0] != case or summary[1] != summary[2]:
            failures.append(f'no complete run of {case}: {summary}')
        if not args.allow_bench_fail and (not log['passed'] or log['failed']):
            failures.append('the bench did not pass')
        for line in log['unparsed']:
            failures.append(f'unparsed monitor line: {line}')
        if log['unknown'] is None:
            failures.append('no count of unknown steps')
        elif log['unknown']:
            failures.append(f'{log["unknown"]} steps with an unknown index or step number')
        judge_counts(label, log['counts'], args.survivors, failures)
        got = {kind: log['counts'][kind][:args.survivors] for kind in KINDS}
        if got != expect:
            failures.append(f'the counts differ from the model\'s: got {got}, model {expect}')
        else:
            print(f'{label}: the counts equal the model\'s')

    for failure in failures:
        print(f'{label}: FAIL, {failure}')
    if failures:
        sys.exit(1)
    print(f'{label}: PASS')


if __name__ == '__main__':
    main()
