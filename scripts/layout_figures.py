#!/usr/bin/env python3
# =============================================================================
# layout_figures.py : utilization, keep-out, spare, decap and clock figures
# =============================================================================
import argparse
import math
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

# Targets
SPARE_SHARE           = 0.02
SPARE_SHARE_TOLERANCE = 0.005
SPARE_REACH_UM        = 250.0
DECAP_SHARE           = 0.60

REGISTERS = re.compile(r"sg13g2_s?df\w+$")
DECAPS    = re.compile(r"sg13g2_decap_\d+$")
FILLERS   = re.compile(r"sg13g2_fill_\d+$")


# =============================================================================
# Clock reports
# =============================================================================

CLOCK_LINES = [
    ("mode", re.compile(r"^mode (\S+)$")),
    ("corner", re.compile(r"^corner (\S+)$")),
    ("parasitics", re.compile(r"^parasitics (.+)$")),
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("edge", re.compile(r"^(rise|fall) -> (rise|fall)$")),
    ("header", re.compile(r"^\s+min\s+max$")),
    ("source", re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) source latency$")),
    ("network_min", re.compile(r"^\s*(-?[\d.]+)\s+network latency (\S+)$")),
    ("network_max", re.compile(r"^\s{8,}(-?[\d.]+) network latency (\S+)$")),
    ("rule", re.compile(r"^-+$")),
    ("latency", re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$")),
    ("skew", re.compile(r"^\s+(-?[\d.]+) skew$")),
    ("blank", re.compile(r"^\s*$")),
]


def read_clock_report(path, faults):
    """Rise-edge insertion delay and skew of each clock in one mode."""
    clocks, mode, parasitics, clock, edge = {}, None, None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in CLOCK_LINES
                            if pattern.match(line)), (None, None))
        if kind is None:
            faults.append("%s line %d not understood: %s" % (path, number, line.strip()))
            continue
        if kind == "mode":
            mode = match.group(1)
        elif kind == "parasitics":
            parasitics = match.group(1)
        elif kind == "clock":
            clock = match.group(1)
            clocks[clock] = None
        elif kind == "edge":
            edge = match.group(1)
        elif kind == "latency" and clock and edge == "rise":
            clocks[clock] = {"min": float(match.group(1)), "max": float(match.group(2))}
        elif kind == "skew" and clock and edge == "rise" and clocks[clock] is not None:
            clocks[clock]["skew"] = float(match.group(1))
    if mode is None:
        faults.append("%s names no mode" % path)
    return mode, parasitics, clocks


# =============================================================================
# Layout figures
# =============================================================================

def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def spare_groups(design, masters, prefix):
    """Centre and cells of each spare group, groups named PREFIX<group>_..."""
    units = design["units"]
    members, cells = {}, {}
    for name, component in design["components"].items():
        if not name.startswith(prefix) or component["x"] is None:
            continue
        match = re.match(re.escape(prefix) + r"([^_]+)_", name)
        key = match.group(1) if match else name
        members.setdefault(key, []).append(centre(floorplan.component_box(component, masters, units)))
        cells.setdefault(key, []).append(component["master"])
    return {key: {"centre": (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)),
                  "cells": sorted(cells[key])}
            for key, points in members.items()}


def cell_list(cells):
    """Count of each master, as '2 inv_4, 4 nand2_1'."""
    counts = {}
    for master in cells:
        short = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
        counts[short] = counts.get(short, 0) + 1
    return ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items()))


def measure(design, masters, prefix):
    units = design["units"]
    core = design["core"]
    area = {"logic": 0.0, "spare": 0.0, "decap": 0.0, "fill": 0.0, "macro": 0.0}
    registers = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            area["macro"] += size
        elif master["class"] != "CORE":
            continue
        elif name.startswith(prefix):
            area["spare"] += size
        elif DECAPS.match(component["master"]):
            area["decap"] += size
        elif FILLERS.match(component["master"]):
            area["fill"] += size
        else:
            area["logic"] += size
            if REGISTERS.match(component["master"]) and component["x"] is not None:
                registers.append((name, centre(floorplan.component_box(component, masters, units))))

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    row_area = sum(count * step_x * design["row_height"]
                   for _, _, _, count, _, step_x, _ in design["rows"]) / units ** 2
    occupied = area["logic"] + area["spare"]
    empty = row_area - occupied

    groups = spare_groups(design, masters, prefix)
    worst, worst_register = None, None
    if groups:
        for name, (x, y) in registers:
            distance = min(math.hypot(x - group["centre"][0], y - group["centre"][1])
                           for group in groups.values()) / units
            if worst is None or distance > worst:
                worst, worst_register = distance, name
    return {
        "area": area, "core_area": core_area, "row_area": row_area, "empty": empty,
        "utilization": (occupied + area["macro"]) / core_area,
        "row_utilization": occupied / row_area if row_area else None,
        "spare_share": area["spare"] / area["logic"] if area["logic"] else None,
        "groups": groups, "registers": len(registers),
        "spare_reach": worst, "farthest_register": worst_register,
        "decap_share": area["decap"] / empty if empty > 0 else None,
    }


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layout figures and their targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--core-report", required=True,
                        help="the floorplan stage's report, which gives the core that the rows may not fill")
    parser.add_argument("--clock-report", action="append", default=[], help="clock latency report of one mode")
    parser.add_argument("--spare-prefix", required=True, help="instance name prefix of the spare cells")
    parser.add_argument("--output-clocks", default="", help="clocks that reach only ports, comma separated")
    parser.add_argument("--table", help="table copied here")
    parser.add_argument("--spare-list", help="cells of each spare group written here")
    args = parser.parse_args()

    faults, rows = [], []

    def row(figure, value, target, passed):
        verdict = "-" if passed is None else ("pass" if passed else "FAIL")
        rows.append((figure, value, target, verdict))
        if passed is False:
            faults.append("%s is %s, target %s" % (figure, value, target))

    try:
        masters, vias = floorplan.read_lef_views(floorplan.lef_paths())
        design = floorplan.read_def(args.def_file)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print("figures: cannot read the layout: %s" % error)
        print("figures: FAIL")
        return 1
    site = masters.get("site:CoreSite")
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if site is None or not design["rows"] or not design["die"] or missing:
        print("figures: no rows, die, site or LEF view (%s)" % ", ".join(missing[:3]))
        print("figures: FAIL")
        return 1
    design["row_height"] = round(site["height"] * design["units"])
    try:
        design["core"] = floorplan.read_core(args.core_report, design["units"])
    except (OSError, ValueError) as error:
        print("figures: cannot read the core: %s" % error)
        print("figures: FAIL")
        return 1

    figures = measure(design, masters, args.spare_prefix)
    area = figures["area"]
    row("core utilization", "%.1f%% (%.0f um2 cells, %.0f um2 macros)"
        % (100 * figures["utilization"], area["logic"] + area["spare"], area["macro"]), "recorded", None)
    row("row utilization", "%.1f%% of %.0f um2 rows" % (100 * figures["row_utilization"], figures["row_area"]),
        "recorded", None)

    checker = floorplan.Faults()
    floorplan.check_keepout(design, masters, vias, checker, "layout")
    keepout = checker.items
    row("keep-out 300 x 300 um", "empty" if not keepout else "%d faults: %s" % (len(keepout), keepout[0]),
        "no cell, Metal1-Metal5 only fill", not keepout)

    groups = figures["groups"]
    if groups:
        row("spare cell area", "%.2f%% of %.0f um2 in %d groups" % (100 * figures["spare_share"], area["logic"],
                                                                 len(groups)),
            "%.1f +- %.1f%%" % (100 * SPARE_SHARE, 100 * SPARE_SHARE_TOLERANCE),
            abs(figures["spare_share"] - SPARE_SHARE) <= SPARE_SHARE_TOLERANCE)
        row("register to nearest spare group", "%.0f um (%s)" % (figures["spare_reach"], figures["farthest_register"]),
            "<= %.0f um" % SPARE_REACH_UM, figures["spare_reach"] <= SPARE_REACH_UM)

        # Groups of the same content share one row
        contents = {}
        for key, group in groups.items():
            contents.setdefault(cell_list(group["cells"]), []).append(key)
        for content, keys in sorted(contents.items(), key=lambda item: -len(item[1])):
            size = len(groups[keys[0]]["cells"])
            where = "each of %d groups" % len(keys) if len(keys) > 1 else "group %s" % keys[0]
            row("spare group cells", "%d in %s: %s" % (size, where, content), "recorded", None)
    else:
        row("spare cell area", "no cell named %s*" % args.spare_prefix, "%.0f%%" % (100 * SPARE_SHARE), False)
        row("register to nearest spare group", "no spare group", "<= %.0f um" % SPARE_REACH_UM, False)

    if args.spare_list:
        units = design["units"]
        lines = ["# Generated by scripts/layout_figures.py from %s" % args.def_file,
                 "# group  cells  centre (um)          cells by master"]
        for key in sorted(groups, key=lambda name: (len(name), name)):
            group = groups[key]
            lines.append("%-8s %-6d %-20s %s" % (key, len(group["cells"]), "%.1f, %.1f" % (
                group["centre"][0] / units, group["centre"][1] / units), cell_list(group["cells"])))
        Path(args.spare_list).write_text("\n".join(lines) + "\n")

    decap = figures["decap_share"]
    row("decap in empty row space", "%.1f%% (%.0f of %.0f um2)" % (100 * decap, area["decap"], figures["empty"])
        if decap is not None else "no empty row space", ">= %.0f%%" % (100 * DECAP_SHARE),
        decap is not None and decap >= DECAP_SHARE)

    if not args.clock_report:
        faults.append("no clock report given")
    output_clocks = {name for name in args.output_clocks.split(",") if name}
    for path in args.clock_report:
        if not Path(path).exists():
            faults.append("clock report %s is missing" % path)
            continue
        mode, parasitics, clocks = read_clock_report(path, faults)
        if not clocks:
            faults.append("%s lists no clock" % path)
        for clock, values in sorted(clocks.items()):
            if values is None or "skew" not in values:
                if clock in output_clocks:
                    row("clock %s (%s)" % (clock, mode), "drives ports only", "recorded", None)
                else:
                    row("clock %s (%s)" % (clock, mode), "no register clock pins", "recorded", False)
                continue
            row("clock %s (%s)" % (clock, mode), "insertion %.3f to %.3f ns, skew %.3f ns"
                % (values["min"], values["max"], values["skew"]), "recorded, %s" % parasitics, None)

    width = [max(len(item[column]) for item in rows + [("Figure", "Value", "Target", "Verdict")])
             for column in range(4)]
    lines = ["Figures of %s" % args.def_file, ""]
    for item in [("Figure", "Value", "Target", "Verdict"), tuple("-" * size for size in width)] + rows:
        lines.append("  ".join(text.ljust(size) for text, size in zip(item, width)).rstrip())
    for fault in faults:
        lines.append("FAULT " + fault)
    lines.append("figures: %s, %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    print("\n".join(lines))
    if args.table:
        Path(args.table).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
