#!/usr/bin/env python3
# =============================================================================
# clock_power.py : clock network power by cell and tree level
# =============================================================================
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SINK_CELLS = re.compile(r"sg13g2_s?dfrbp|sg13g2_slgcp|sg13g2_dllrq")


class InputError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    power_dir = Path(args.power)
    clock_group = set()
    for line in (power_dir / "clocks.log").read_text().splitlines():
        if line.startswith("GROUP clock "):
            clock_group.add(line.split(maxsplit=2)[2].strip())
    if not clock_group:
        raise InputError("clocks.log: no clock group")

    power = {}
    with open(power_dir / "instances.tsv") as handle:
        if not handle.readline().startswith("instance\tcell\tinternal_w"):
            raise InputError("instances.tsv: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"instances.tsv: unparsed line {line!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))

    # Driver and sinks of each net, from the netlist
    drivers = {}
    sinks = collections.defaultdict(list)
    text = Path(args.netlist).read_text()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if name in clock_group:
            for pin in ("X", "Y", "GCLK"):
                if pin in pins:
                    drivers[pins[pin]] = name
        for pin in ("CLK",):
            if pin in pins:
                sinks[pins[pin]].append(cell)
    if not drivers:
        raise InputError("no clock network driver found in the netlist")

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for net, name in drivers.items():
        if name not in power:
            raise InputError(f"{name}: not in the power report")
        cell, internal, switching, total = power[name]
        register_sinks = [c for c in sinks.get(net, []) if SINK_CELLS.match(c)]
        if "slgcp" in cell:
            level = "gate"
        elif register_sinks:
            level = "leaf"
        else:
            level = "upper"
        row = rows[(level, cell)]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += total * 1e3
        row[4] += len(register_sinks)

    lines = ["Clock network power by level and cell, mW (registers and gates driven)", ""]
    widths = (6, 16, 6, 9, 10, 8, 9)
    header = ("level", "cell", "count", "internal", "switching", "total", "sinks")
    lines.append("  ".join("=" * w for w in widths))
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append("  ".join("=" * w for w in widths))
    total = 0.0
    for (level, cell), row in sorted(rows.items(), key=lambda item: (item[0][0], -item[1][3])):
        total += row[3]
        values = (level, cell, str(row[0]), f"{row[1]:.3f}", f"{row[2]:.3f}", f"{row[3]:.3f}", str(row[4]))
        lines.append("  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip())
    lines.append("  ".join("=" * w for w in widths))
    lines.append("")
    lines.append(f"tree and gates {total:.3f} mW")
    report = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(report)
    print(report, end="")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"clock_power: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
