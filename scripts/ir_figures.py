#!/usr/bin/env python3
# =============================================================================
# ir_figures.py : static IR drop figures from the sign-off report
# =============================================================================
import argparse
import hashlib
import json
import math
import os
import re
import sys
from pathlib import Path

# Targets
IR_LIMIT_PCT = 2.0
IR_SCALE     = 1.25
SUPPLY_PADS  = 6

NETS       = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
DROP_TEXT  = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$")
FEED_NOTE  = re.compile(r"(\w+) over its (\d+) pin shapes on (\w+), at pads")
POWER_TEXT = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
SPAN_NOTE  = re.compile(r"activity is counted from (\d+) to (\d+) ns")


class ReportError(Exception):
    pass


# =============================================================================
# Sign-off report
# =============================================================================

def check_item(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item
    raise ReportError("item %s is missing" % name)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise ReportError("no sign-off report: %s" % error)
    except ValueError as error:
        raise ReportError("sign-off report %s is not JSON: %s" % (path, error))
    checks = report.get("checks") or {}
    if "ir" not in checks:
        raise ReportError("sign-off report %s has no ir check%s" % (path, " (not run)" if "ir" in report.get(
            "not_run", []) else ""))
    return report


def drops(ir):
    figures = {}
    for net in NETS:
        text = check_item(ir, "drop/%s" % net).get("text", "")
        match = DROP_TEXT.match(text)
        if match is None:
            raise ReportError("drop/%s not understood: %s" % (net, text))
        percent, limit, millivolts, instance, x, y = match.groups()
        figures[net] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                        "instance": instance, "x": float(x), "y": float(y)}
    return figures


def feeds(ir):
    found = {}
    for note in ir.get("notes", []):
        for net, count, layer in FEED_NOTE.findall(note):
            found[net] = (int(count), layer)
    missing = [net for net in NETS if net not in found]
    if missing:
        raise ReportError("the ir notes name no supply for %s" % ", ".join(missing))
    return found


def burst_power(report):
    power = report["checks"].get("power")
    if power is None:
        raise ReportError("sign-off report has no power check")
    text = check_item(power, "total").get("text", "")
    match = POWER_TEXT.match(text)
    if match is None:
        raise ReportError("power total not understood: %s" % text)
    span = next((SPAN_NOTE.search(note) for note in power.get("notes", []) if SPAN_NOTE.search(note)), None)
    if span is None:
        raise ReportError("the power notes give no activity span")
    return {"mw": float(match.group(1)), "run": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "start": int(span.group(1)), "end": int(span.group(2))}


# =============================================================================
# Supply pads from the layout
# =============================================================================

def pad_sizes():
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_io.lef"
    text = lef.read_text()
    sizes = {}
    for master in NETS.values():
        match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % master, text, re.S)
        if match is None:
            raise ReportError("%s has no size in %s" % (master, lef))
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def supply_pads(def_file):
    text = Path(def_file).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(units.group(1)) if units else 1000.0
    sizes = pad_sizes()
    pads = {net: [] for net in NETS}
    for net, master in NETS.items():
        pattern = r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % master
        for name, x, y, orient in re.findall(pattern, text, re.M):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            pads[net].append((name, int(x) / units + width / 2.0, int(y) / units + height / 2.0))
    return pads


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static IR drop figures from the sign-off report")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--def", dest="def_file", help="layout whose supply pads are measured")
    parser.add_argument("--scale", type=float, default=IR_SCALE, help="power factor of the limit")
    parser.add_argument("--limit", type=float, default=IR_LIMIT_PCT, help="drop limit in percent at the scaled power")
    parser.add_argument("--table", help="table copied here")
    args = parser.parse_args()

    faults, rows = [], []

    def row(figure, value, target, passed):
        verdict = "-" if passed is None else ("pass" if passed else "FAIL")
        rows.append((figure, value, target, verdict))
        if passed is False:
            faults.append("%s is %s, target %s" % (figure, value, target))

    try:
        report = read_report(args.report)
        ir = report["checks"]["ir"]
        figures = drops(ir)
        supplies = feeds(ir)
        power = burst_power(report)
        pads = supply_pads(args.def_file) if args.def_file else None
    except (OSError, ReportError, KeyError, TypeError, AttributeError) as error:
        print("ir figures: %s" % error)
        print("ir figures: FAIL")
        return 1

    row("sign-off ir check", ir.get("status", "no status"), "pass", ir.get("status") == "pass")

    # The drop limits hold at the burst, so the power run must cover it
    burst = report.get("figures", {})
    start, end = burst.get("bench_burst_start_ns"), burst.get("bench_burst_end_ns")
    is_burst = start is not None and end is not None and (power["start"], power["end"]) == (round(start), round(end))
    row("power at the burst", "%.2f mW, %s, %s, activity %d to %d ns" % (power["mw"], power["mode"], power["corner"],
                                                                        power["start"], power["end"]),
        "bench burst %s to %s ns" % (
        "none" if start is None else "%.0f" % start, "none" if end is None else "%.0f" % end), is_burst)

    if args.def_file:
        inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
        same = sha256(args.def_file) in inputs.values()
        row("layout of the report", args.def_file if same else "%s differs from %s" % (
            args.def_file, ", ".join(sorted(inputs)) or "no DEF input"), "same DEF as sign-off", same)

    limit_burst = args.limit / args.scale
    for net, drop in figures.items():
        count, layer = supplies[net]
        feed = "%d pads, pin shapes on %s" % (count, layer)
        if pads is not None:
            feed += ", %d %s in the layout" % (len(pads[net]), NETS[net])
            if len(pads[net]) != count:
                faults.append("%s: %d pads in the layout, %d in the report's notes" % (net, len(pads[net]), count))
        row("%s feed" % net, feed, "%d pads" % SUPPLY_PADS, count == SUPPLY_PADS)
        row("%s drop at burst power" % net, "%.3f%%, %.2f mV" % (drop["percent"], drop["mv"]),
            "<= %.1f%%" % limit_burst, drop["percent"] <= limit_burst + 1e-9)
        row("%s drop at %.2f x burst" % (net, args.scale), "%.3f%%, %.2f mV" % (drop["percent"] * args.scale,
                                                                           drop["mv"] * args.scale),
            "<= %.1f%%" % args.limit, drop["percent"] * args.scale <= args.limit + 1e-9)
        place = "%s at (%.2f, %.2f) um" % (drop["instance"], drop["x"], drop["y"])
        if pads is not None and pads[net]:
            name, distance = min(((name, math.hypot(x - drop["x"], y - drop["y"])) for name, x, y in pads[net]),
                                 key=lambda item: item[1])
            place += ", %.0f um from %s" % (distance, name)
        row("%s worst spot" % net, place, "recorded", None)

    width = [max(len(item[column]) for item in rows + [("Figure", "Value", "Target", "Verdict")])
             for column in range(4)]
    lines = ["IR figures of %s" % args.report, ""]
    for item in [("Figure", "Value", "Target", "Verdict"), tuple("-" * size for size in width)] + rows:
        lines.append("  ".join(text.ljust(size) for text, size in zip(item, width)).rstrip())
    lines.append("")
    lines.extend("note: %s" % note for note in ir.get("notes", []))
    for fault in faults:
        lines.append("FAULT " + fault)
    lines.append("ir figures: %s, %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    print("\n".join(lines))
    if args.table:
        Path(args.table).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
