#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : burst power of a signed-off layout by group, unit and
#                      register bank, with the banks ranked for clock gating
# =============================================================================
#
# Reads, from a sign-off run's output folder (build/signoff/GRADE):
#   report.json             the power figures of the run by group
#   power/instances.tsv     per-instance internal, switching and leakage power
#   power/clocks.log        the group of each instance
#   activity/activity.tcl   toggle rate of each pin over the burst window
# and a value-change dump of the RTL run of the workload case, which gives the
# share of burst cycles in which each register bank takes a new value.
#
# A bank is one RTL register (an array element counts as a register of its
# own). Its clock is read from its flops' clock pin toggle rate. The saving of
# gating it is estimated at its own clock as
#     bits x E_edge x f_clock x (1 - load share)  -  E_gate x f_clock
# with E_edge the clock energy of one register at one edge (internal energy of
# a register whose output did not toggle in the burst, measured from the
# per-instance report, plus its clock pin charged at VDD) and E_gate the
# energy of an idle latch-based gate at each edge.
# =============================================================================
import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

VDD            = 1.2        # V, typical corner
CLOCK_PIN_FF   = 2.9        # fF, clock pin of sg13g2_sdfrbpq_1 (kit Liberty)
GATE_EDGE_FJ   = 22.0       # fJ, idle sg13g2_slgcp_1 at one clock edge incl. its clock pin
NEEDED_MW      = 7.9        # mW, 78.4 to 70.5 mW
MIN_BITS       = 8

FLOP_CELL      = re.compile(r"sg13g2_s?dfrbpq")
ACTIVITY       = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT_SUFFIX     = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise InputError(f"{path}: no activity lines")
    return rates


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.split(maxsplit=2)
                groups[name.strip()] = group
    if not groups:
        raise InputError(f"{path}: no GROUP lines")
    return groups


# =============================================================================
# Value-change dump: number of change instants of each variable in a window
# =============================================================================

def read_vcd(path, start_ns, end_ns, wanted_prefix):
    """Returns {full name: (width, change instants in window)} and edges of clk."""
    codes = collections.defaultdict(list)
    widths = {}
    scope = []
    timescale_ns = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                text = text.replace("$end", "").strip()
                number, unit = re.match(r"(\d+)\s*(\w+)", text).groups()
                timescale_ns = int(number) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                full = ".".join(scope + [name])
                if full.startswith(wanted_prefix):
                    codes[code].append(full)
                    widths[full] = width
            elif words[0] == "$enddefinitions":
                break
        if timescale_ns is None:
            raise InputError(f"{path}: no timescale")
        changes = collections.Counter()
        clk_code = next((c for c, names in codes.items() if f"{wanted_prefix}clk" in names), None)
        if clk_code is None:
            raise InputError(f"{path}: no {wanted_prefix}clk")
        now = 0.0
        clk_edges = 0
        clk_value = "x"
        changed_now = set()
        inside = False
        for line in handle:
            if line[0] == "#":
                for code in changed_now:
                    changes[code] += 1
                changed_now.clear()
                now = int(line[1:]) * timescale_ns
                inside = start_ns < now <= end_ns
                continue
            if not inside:
                if line[0] in "01xz" and line[1:].strip() == clk_code:
                    clk_value = line[0]
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code == clk_code:
                if value == "1" and clk_value == "0":
                    clk_edges += 1
                clk_value = value
            if code in codes:
                changed_now.add(code)
        for code in changed_now:
            changes[code] += 1
    result = {}
    for code, names in codes.items():
        for name in names:
            result[name] = (widths[name], changes[code])
    return result, clk_edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="+", help="sign-off output folders, first one ranked (GRADE=path)")
    parser.add_argument("--vcd", required=True, help="RTL value-change dump of the workload case")
    parser.add_argument("--sim-log", required=True, help="log of that run, for the burst window")
    parser.add_argument("--out", required=True, help="report file (reStructuredText tables)")
    parser.add_argument("--csv", help="bank table as CSV")
    args = parser.parse_args()

    runs = []
    for item in args.run:
        grade, _, folder = item.partition("=")
        runs.append((grade, Path(folder)))

    log = Path(args.sim_log).read_text()
    window = {}
    for key in ("burst_start_ns", "burst_end_ns", "burst_cycles"):
        match = re.search(rf"^FIGURE {key} (\S+)$", log, re.M)
        if not match:
            raise InputError(f"{args.sim_log}: no FIGURE {key}")
        window[key] = float(match.group(1))
    if "BENCH PASS" not in log:
        raise InputError(f"{args.sim_log}: the workload run did not pass")

    lines = []
    out = lines.append

    # -------------------------------------------------------------------------
    # Group figures of each grade
    # -------------------------------------------------------------------------
    groups_of = ("clock", "sequential", "combinational", "macro", "pad")
    kinds_of = ("internal", "switching", "leakage")
    out("Power by group")
    out("~~~~~~~~~~~~~~")
    out("")
    out("Sign-off figures (typical corner, ``func``, over the burst window), mW.")
    out("")
    header = ["grade", "total"] + list(groups_of) + list(kinds_of)
    table = []
    for grade, folder in runs:
        report = json.loads((folder / "report.json").read_text())
        figures = report.get("figures", {})
        row = [grade]
        for key in ["power_mw"] + [f"{g}_power_mw" for g in groups_of + kinds_of]:
            if key not in figures:
                raise InputError(f"{folder}/report.json: no figure {key}")
            row.append(f"{figures[key]:.2f}")
        table.append(row)
    lines.extend(rst_table(header, table))

    # -------------------------------------------------------------------------
    # Per-instance report of the ranked grade, by unit and group
    # -------------------------------------------------------------------------
    grade, folder = runs[0]
    instances = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    clocks = {}
    for line in (folder / "power" / "clocks.log").read_text().splitlines():
        if line.startswith("CLOCK "):
            _, name, period, _ = line.split()
            clocks[name] = float(period)
    if "clk" not in clocks:
        raise InputError("clocks.log: no clock clk")
    f_clk = 1.0 / clocks["clk"]

    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        parts = name.split(".")
        unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else (
            "pads" if name.startswith("u_pad_") else "top level (tree, repair, spares, fill)")
        if cell.startswith("sg13g2_IOPad"):
            group = "pad"
        elif cell.startswith("RM_IHPSG13"):
            group = "macro"
        elif groups.get(name) == "clock":
            group = "clock"
        elif FLOP_CELL.match(cell) or cell.startswith("sg13g2_dl"):
            group = "sequential"
        else:
            group = "combinational"
        by_unit[unit][group] += total * 1e3
        by_unit[unit]["total"] += total * 1e3
    out("")
    out(f"Per-instance power of the {grade} run summed by unit")
    out("~" * len(lines[-1]))
    out("")
    out("Clock buffers that the tree builder added stand at the top level. Groups here follow the cell: "
        "pad cells, SRAMs, instances in the clock network, registers and latches, and the rest; mW.")
    out("")
    table = []
    for unit, sums in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        table.append([unit, f"{sums['total']:.2f}"] + [f"{sums[g]:.2f}" for g in groups_of])
    total = sum(s["total"] for s in by_unit.values())
    table.append(["all", f"{total:.2f}"] + [f"{sum(s[g] for s in by_unit.values()):.2f}" for g in groups_of])
    lines.extend(rst_table(["unit", "total"] + list(groups_of), table))

    # -------------------------------------------------------------------------
    # Registers: energy of an idle register at a clock edge
    # -------------------------------------------------------------------------
    flops = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if not FLOP_CELL.match(cell) or name.startswith("spare_"):
            continue
        clock_rate = activity.get(f"{name}.CLK")
        q_rate = activity.get(f"{name}.Q")
        if clock_rate is None or q_rate is None:
            raise InputError(f"activity: no clock or output rate of {name}")
        flops[name] = dict(cell=cell, internal=internal, switching=switching, total=total,
                           edges=clock_rate / 2.0, q_rate=q_rate)
    idle = [f["internal"] / f["edges"] for f in flops.values()
            if f["q_rate"] == 0 and abs(f["edges"] - f_clk) / f_clk < 0.01]
    if len(idle) < 100:
        raise InputError(f"only {len(idle)} idle registers on clk to measure from")
    edge_internal_fj = statistics.median(idle) * 1e15
    edge_fj = edge_internal_fj + CLOCK_PIN_FF * VDD * VDD
    out("")
    out("Clock energy of a register")
    out("~~~~~~~~~~~~~~~~~~~~~~~~~~")
    out("")
    out(f"Median internal energy of the {len(idle)} registers on ``clk`` whose output did not")
    out(f"toggle in the burst: {edge_internal_fj:.1f} fJ an edge; with the clock pin "
        f"({CLOCK_PIN_FF} fF at {VDD} V) {edge_fj:.1f} fJ. An idle gate is taken at "
        f"{GATE_EDGE_FJ:.0f} fJ an edge.")

    # -------------------------------------------------------------------------
    # Banks
    # -------------------------------------------------------------------------
    vcd, clk_edges = read_vcd(args.vcd, window["burst_start_ns"], window["burst_end_ns"], "baryte_tb.dut.")
    banks = collections.OrderedDict()
    unmatched = []
    for name, flop in sorted(flops.items()):
        register = re.sub(r"\$.*$", "", name)
        enable = "$_DFFE" in name or "$_SDFFE" in name or "$_ALDFFE" in name
        vcd_name = "baryte_tb.dut." + register
        if vcd_name in vcd and vcd[vcd_name][0] == 1:
            bank = register
        else:
            match = BIT_SUFFIX.match(register)
            if not match or "baryte_tb.dut." + match.group(1) not in vcd:
                unmatched.append(name)
                continue
            bank = match.group(1)
        entry = banks.setdefault(bank, dict(bits=0, enable=0, power=0.0, edges=[], q=0.0))
        entry["bits"] += 1
        entry["enable"] += enable
        entry["power"] += flop["total"]
        entry["edges"].append(flop["edges"])
        entry["q"] += flop["q_rate"]
    if unmatched:
        raise InputError(f"{len(unmatched)} registers not found in the dump, e.g. {unmatched[:5]}")

    rows = []
    for bank, entry in banks.items():
        width, changes = vcd["baryte_tb.dut." + bank]
        edges = statistics.median(entry["edges"])
        if edges == 0:
            clock, share_clock, own_edges = "none in burst", 0.0, 0
        elif abs(edges - f_clk) / f_clk < 0.01:
            clock, share_clock = "clk", 1.0
        elif abs(edges - 1.0 / clocks.get("link_in_clk", 1)) / edges < 0.01:
            clock, share_clock = "link_in_clk", edges / f_clk
        else:
            clock, share_clock = "clk gated", edges / f_clk
        burst_s = (window["burst_end_ns"] - window["burst_start_ns"]) * 1e-9
        own_edges = edges * burst_s
        load = min(1.0, changes / own_edges) if own_edges else 0.0
        saving = (entry["bits"] * edge_fj * edges * (1 - load) - GATE_EDGE_FJ * edges) * 1e-12  # mW
        unit = bank.split(".")[1] if bank.startswith("u_core.") else "top"
        rows.append(dict(bank=bank, unit=unit, clock=clock, bits=entry["bits"],
                         hold_mux=entry["enable"], power=entry["power"] * 1e3,
                         share_clock=share_clock, load=load, saving=saving))

    ranked = sorted(rows, key=lambda r: -r["saving"])
    out("")
    out("Register banks")
    out("~~~~~~~~~~~~~~")
    out("")
    out(f"{len(rows)} banks, {sum(r['bits'] for r in rows)} registers; burst window "
        f"{window['burst_start_ns']:.0f} to {window['burst_end_ns']:.0f} ns, {clk_edges} rising edges of clk "
        f"in the RTL run. 'clock' is the share of burst cycles of clk in which the bank's clock has an "
        f"edge; 'loads' the share of its own clock edges at which it takes a new value; 'saving' the "
        f"estimate above at its own clock, in mW. Banks on spi_sclk have no edge in the burst and are "
        f"left out of the ranking.")
    out("")
    table = []
    running = 0.0
    for r in ranked:
        if r["saving"] <= 0 or r["clock"].startswith("none"):
            continue
        running += r["saving"]
        table.append([r["bank"].replace("u_core.", ""), r["clock"], str(r["bits"]), str(r["hold_mux"]),
                      f"{r['power']:.3f}", f"{100 * r['share_clock']:.0f}%", f"{100 * r['load']:.2f}%",
                      f"{r['saving']:.3f}", f"{running:.2f}"])
    lines.extend(rst_table(["bank", "clock", "bits", "hold mux", "power", "clock", "loads", "saving", "sum"], table))

    by_clock = collections.Counter()
    for r in rows:
        by_clock[r["clock"]] += r["bits"]
    out("")
    out("Registers by clock: " + ", ".join(f"{k} {v}" for k, v in sorted(by_clock.items())) + ".")
    worth = [r for r in ranked if r["saving"] > 0 and r["bits"] >= MIN_BITS and r["clock"] == "clk"]
    out("")
    out(f"Banks on clk of at least {MIN_BITS} bits with a positive saving: {len(worth)}, "
        f"{sum(r['bits'] for r in worth)} registers, estimated saving {sum(r['saving'] for r in worth):.2f} mW "
        f"against {NEEDED_MW} mW needed.")

    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("bank,unit,clock,bits,hold_mux,power_mw,clock_share,load_share,saving_mw\n")
            for r in ranked:
                handle.write(f"{r['bank']},{r['unit']},{r['clock']},{r['bits']},{r['hold_mux']},"
                             f"{r['power']:.4f},{r['share_clock']:.4f},{r['load']:.4f},{r['saving']:.4f}\n")
    print("\n".join(lines[-3:]))


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        text.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    text.append(rule)
    return text


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
