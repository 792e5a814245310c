#!/usr/bin/env python3
# =============================================================================
# endpoint_groups.py : failing endpoints grouped by lane stage and unit
# =============================================================================

import argparse
import re
import sys

# Lane registers by the stage whose logic ends in them
LANE_STAGES = [
    (r"u_lane\.(valid|tag|branch|epoch|phase|freq|rate)\[(\d)\]", None),
    (r"u_sincos\.(quadrant|offset)", "L0"),
    (r"u_sincos\.(sin_value|cos_value)", "L1"),
    (r"u_lane\.sample_[iq]", "L1"),
    (r"u_rotate\.(i_cos|q_sin|q_cos|i_sin)", "L2"),
    (r"u_rotate\.", "L3"),
    (r"u_discrim\.\w+_l4", "L4"),
    (r"u_discrim\.\w+_l5", "L5"),
    (r"u_discrim\.", "L6"),
    (r"u_lane\.gain_k", "L6"),
    (r"u_filter\.(step_|phase_l7|freq_l7|rate_l7)", "L7"),
    (r"u_filter\.(phase_upd|freq_upd|rate_upd|hold_l8)", "L8"),
    (r"u_filter\.next_", "L9"),
    (r"u_metric\.", "L4 metric"),
]


def register(pin):
    name = re.sub(r"\$_[A-Z0-9_]+_?(/\w+)?$", "", pin)
    name = re.sub(r"/\w+$", "", name)
    return name


def group_of(endpoint):
    name = register(endpoint)
    unit = name.split(".")[1] if name.startswith("u_core.") and name.count(".") > 1 else name.split(".")[0]
    if unit != "u_lane":
        base = re.sub(r"\[\d+\]$", "", name)
        return unit, re.sub(r"^u_core\.", "", base)
    for pattern, stage in LANE_STAGES:
        match = re.search(pattern, name)
        if match:
            if stage is None:
                stage = "L%d" % int(match.group(2))
            return "u_lane " + stage, re.sub(r"\[\d+\]$", "", re.sub(r"^u_core\.", "", name))
    raise ValueError("no lane stage for %s" % endpoint)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.0)
    options = parser.parse_args()

    groups = {}
    period = None
    lines = open(options.report).read().splitlines()
    if not lines or not lines[0].startswith("period ") or not lines[1].startswith("endpoints "):
        sys.exit("endpoint_groups: %s has no period and endpoint count" % options.report)
    period = float(lines[0].split()[1])
    count = int(lines[1].split()[1])
    rows = lines[2:]
    if len(rows) != count:
        sys.exit("endpoint_groups: %d endpoint lines, header says %d" % (len(rows), count))
    for row in rows:
        fields = row.split()
        if len(fields) != 3:
            sys.exit("endpoint_groups: cannot read line '%s'" % row)
        slack = float(fields[0])
        if slack >= options.below:
            continue
        key = group_of(fields[1]) + (register(fields[2]).replace("u_core.", ""),)
        worst, number = groups.get(key, (slack, 0))
        groups[key] = (min(worst, slack), number + 1)

    print("period %.3f ns, endpoints below %.3f ns: %d" % (period, options.below,
                                                           sum(number for _, number in groups.values())))
    print("%-16s %-36s %-40s %9s %6s" % ("stage or unit", "endpoint register", "worst start register", "slack ns", "count"))
    for key, (worst, number) in sorted(groups.items(), key=lambda item: item[1][0]):
        start = re.sub(r"\[\d+\]$", "", key[2])
        print("%-16s %-36s %-40s %9.3f %6d" % (key[0], key[1], start, worst, number))


if __name__ == "__main__":
    main()
