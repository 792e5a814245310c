#!/usr/bin/env python3
# =============================================================================
# sim_verdict.py : verdict of a netlist simulation log
# =============================================================================
import argparse
import re
import sys
from pathlib import Path

# Lines that the simulator itself writes for a failed check
SIMULATOR_LINES = [re.compile(r"^ERROR: \S+:\d+: .*$"), re.compile(r"^\s+Time: \d+\s+Scope: \S+$")]


def main():
    parser = argparse.ArgumentParser(description="Verdict of a netlist simulation log")
    parser.add_argument("log")
    parser.add_argument("--prefix", required=True, help="word that starts every line of the testbench")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--name", help="name printed with the verdict")
    parser.add_argument("--bench-lines", action="store_true",
                        help="the testbench also prints BENCH PASS or BENCH FAIL, as the sign-off bench reads it")
    args = parser.parse_args()

    name = args.name or args.prefix
    faults = []
    if args.status != 0:
        faults.append("the simulator exited with status %d" % args.status)
    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        lines = []
        faults.append("no log: %s" % error)

    passes = 0
    bench_passes = 0
    own = re.compile(r"^%s: " % re.escape(args.prefix))
    for number, line in enumerate(lines, 1):
        if own.match(line):
            passes += line == "%s: PASS" % args.prefix
            if line == "%s: FAIL" % args.prefix:
                faults.append("the testbench failed")
        elif args.bench_lines and line in ("BENCH PASS", "BENCH FAIL"):
            bench_passes += line == "BENCH PASS"
            if line == "BENCH FAIL":
                faults.append("the testbench printed BENCH FAIL")
        elif any(pattern.match(line) for pattern in SIMULATOR_LINES):
            faults.append("line %d: %s" % (number, line.strip()))
        else:
            faults.append("line %d not understood: %s" % (number, line.strip()))
    if passes != 1:
        faults.append("%d PASS lines, one expected" % passes)
    if args.bench_lines and bench_passes != 1:
        faults.append("%d BENCH PASS lines, one expected" % bench_passes)

    for fault in faults[:20]:
        print("%s: FAULT %s" % (name, fault))
    print("%s: %s" % (name, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
