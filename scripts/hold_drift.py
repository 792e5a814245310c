#!/usr/bin/env python3
# =============================================================================
# hold_drift.py : endpoint hold slack change between two timings
# =============================================================================
"""Compares the hold slack of each endpoint in a stage's timing with a later
timing of the same layout, leaving out endpoints behind hold buffers that went
in after the stage. Prints the spread of the change and the worst erosion of
the endpoints that lay near the repair's reach."""

import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"hold_drift: unparsed line in {path}: {line.strip()}")
        slacks[words[1]] = float(words[0])
    if not slacks:
        sys.exit(f"hold_drift: no endpoints in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage", help="endpoint slacks of the stage")
    parser.add_argument("later", help="endpoint slacks of the later timing")
    parser.add_argument("--stage-def", required=True, help="the stage's DEF, for its hold buffers")
    parser.add_argument("--groups", required=True, help="hold buffer groups of the later netlist")
    parser.add_argument("--near", type=float, default=0.3, help="stage slack below which an end counts")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    present = set(re.findall(r"^\s*-\s+(hold\d+)\s", open(args.stage_def).read(), re.M))
    changed = set()
    for line in open(args.groups):
        words = line.split()
        head, _kind, count = words[0], words[1], int(words[2])
        sinks = words[4:]
        if head not in present or count > 1:
            for sink in sinks:
                changed.add(sink.replace("\\", ""))

    stage = read_slacks(args.stage)
    later = read_slacks(args.later)
    changes = []
    for end, slack in stage.items():
        if end in later and end.replace("\\", "") not in changed:
            changes.append((later[end] - slack, slack, end))
    if not changes:
        sys.exit("hold_drift: no endpoint in both timings")
    changes.sort()
    values = [change for change, _slack, _end in changes]
    near = [item for item in changes if item[1] < args.near]

    def quantile(share):
        return values[min(len(values) - 1, int(share * len(values)))]

    print(f"{args.label} endpoints compared {len(values)} (left out behind later hold buffers {len(changed)})")
    print(f"{args.label} change later - stage, ns: min {values[0]:+.4f}  0.1% {quantile(0.001):+.4f}  "
          f"1% {quantile(0.01):+.4f}  median {quantile(0.5):+.4f}  max {values[-1]:+.4f}")
    if near:
        worst = near[0]
        print(f"{args.label} near ends (stage slack < {args.near} ns) {len(near)}, worst erosion "
              f"{-worst[0]:.4f} ns at {worst[2]} (stage {worst[1]:+.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
