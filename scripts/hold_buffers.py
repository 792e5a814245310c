#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py : hold buffer count and breakdown of a netlist
# =============================================================================
"""Counts the buffers that hold repair inserted in a routed netlist and classes
each by the path that it serves.

Repair names its hold buffers hold<N>. Buffers in series or in a tree form one
group, whose sinks decide the class. Clock gate membership and the leaf cluster
of a register come from its clock net, traced back through buffers and
inverters to a gate cell or the root.
"""

import argparse
import collections
import glob
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_")
GATE_MASTER = "sg13g2_slgcp_1"
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")

CLASSES = [
    ("scan_ungated_to_gated", "scan input, ungated register into a gated bank"),
    ("scan_gated_to_ungated", "scan input, gated bank into an ungated register"),
    ("scan_gate_to_gate", "scan input, between two gated banks"),
    ("scan_within_bank", "scan input, within one gate's bank"),
    ("scan_between_leaves", "scan input, ungated, between leaf clusters"),
    ("scan_same_leaf", "scan input, ungated, same leaf cluster"),
    ("scan_other", "scan input from a port or other driver"),
    ("sram_input", "functional, into SRAM inputs"),
    ("gate_enable", "functional, into clock gate enables"),
    ("functional", "functional, register to register"),
]


def lef_directions(paths):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        inputs[macro].add(pin)
    return outputs, inputs


def view_paths():
    """Cell, pad and SRAM abstracts of the kit, for pin directions and sizes."""
    if "FLOW_HOME" not in os.environ:
        sys.exit("hold_buffers: FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef")]
    paths += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"hold_buffers: no view {path}")
    return paths


def read_netlist(path):
    """Returns instances {name: (master, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;",
                           re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_hold(self, name):
        return bool(HOLD_NAME.match(name)) and bool(HOLD_MASTER.match(self.master(name)))

    def clock_of(self, register):
        """Returns (gate, leaf) of a register's clock pin."""
        net = self.net(register, "CLK")
        leaf = None
        for _ in range(64):
            if net is None or net not in self.driver:
                return ("-", leaf or "-")
            cell, _pin = self.driver[net]
            master = self.master(cell)
            if leaf is None:
                leaf = cell
            if master == GATE_MASTER:
                return (cell, leaf)
            if not CLOCK_PASS.match(master):
                return ("-", leaf)
            net = self.net(cell, "A")
        return ("-", leaf)


def hold_groups(netlist):
    """Yields (head, buffers, sinks) for each group of hold buffers."""
    for name in sorted(netlist.instances):
        if not netlist.is_hold(name):
            continue
        source = netlist.net(name, "A")
        driver = netlist.driver.get(source)
        if driver and netlist.is_hold(driver[0]):
            continue
        buffers = []
        sinks = []
        pending = [name]
        while pending:
            buffer = pending.pop()
            buffers.append(buffer)
            for load in netlist.loads.get(netlist.net(buffer, "X"), []):
                if netlist.is_hold(load[0]):
                    pending.append(load[0])
                else:
                    sinks.append(load)
        yield name, driver, buffers, sinks


def classify(netlist, driver, sinks):
    pins = {pin for _inst, pin in sinks}
    if not sinks:
        return "unloaded"
    if pins <= {"SCD"}:
        if driver is None or "CLK" not in netlist.instances[driver[0]][1]:
            return "scan_other"
        launch_gate, launch_leaf = netlist.clock_of(driver[0])
        kinds = set()
        for inst, _pin in sinks:
            gate, leaf = netlist.clock_of(inst)
            if launch_gate == "-" and gate != "-":
                kinds.add("scan_ungated_to_gated")
            elif launch_gate != "-" and gate == "-":
                kinds.add("scan_gated_to_ungated")
            elif launch_gate != "-" and gate != launch_gate:
                kinds.add("scan_gate_to_gate")
            elif launch_gate != "-":
                kinds.add("scan_within_bank")
            elif leaf != launch_leaf:
                kinds.add("scan_between_leaves")
            else:
                kinds.add("scan_same_leaf")
        return sorted(kinds)[0]
    if any(SRAM_MASTER.match(netlist.master(inst)) for inst, _pin in sinks):
        return "sram_input"
    if any(netlist.master(inst) == GATE_MASTER and pin == "GATE" for inst, pin in sinks):
        return "gate_enable"
    return "functional"


def area_of(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--groups", help="write one line per group for the timing script")
    parser.add_argument("--timing", help="per-group timing written by hold_buffers.tcl")
    parser.add_argument("--margin", type=float, default=0.1, help="flow hold margin, ns")
    parser.add_argument("--limits", help="targets file, one 'class count' per line, 'total' and 'scan'")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    lefs = view_paths()
    outputs, _inputs = lef_directions(lefs)
    areas = area_of(lefs)

    if not os.path.isfile(args.netlist):
        sys.exit(f"hold_buffers: no netlist {args.netlist}")
    netlist = Netlist(read_netlist(args.netlist), outputs)
    if len(netlist.instances) < 1000:
        sys.exit(f"hold_buffers: only {len(netlist.instances)} instances parsed from {args.netlist}")

    counts = collections.Counter()
    area = collections.Counter()
    groups = collections.Counter()
    unloaded = []
    group_lines = []
    group_class = {}
    for head, driver, buffers, sinks in hold_groups(netlist):
        kind = classify(netlist, driver, sinks)
        if kind == "unloaded":
            unloaded.extend(buffers)
        counts[kind] += len(buffers)
        groups[kind] += 1
        area[kind] += sum(areas.get(netlist.master(buffer), 0.0) for buffer in buffers)
        group_class[head] = (kind, len(buffers))
        launch = driver[0] if driver and "CLK" in netlist.instances[driver[0]][1] else "-"
        group_lines.append(" ".join([head, kind, str(len(buffers)), launch] +
                                    [f"{inst}/{pin}" for inst, pin in sinks]))
    total = sum(counts.values())
    scan_groups = sum(count for kind, count in counts.items() if kind.startswith("scan_"))

    # The scan count of the targets is run 022's query: a hold buffer with a
    # scan input among its own loads
    scan = 0
    for name, (_master, pins) in netlist.instances.items():
        if netlist.is_hold(name) and any(pin == "SCD" for _inst, pin in netlist.loads.get(pins.get("X"), [])):
            scan += 1

    lines = [f"netlist {args.netlist}",
             f"hold buffers {total}, area {sum(area.values()):.1f} um2",
             f"hold buffers driving a scan input {scan}, in groups that end on scan inputs {scan_groups}",
             f"{'class':24s} {'buffers':>8s} {'groups':>7s} {'area_um2':>9s}  description"]
    for kind, text in CLASSES + [("unloaded", "driving nothing")]:
        lines.append(f"{kind:24s} {counts[kind]:8d} {groups[kind]:7d} {area[kind]:9.1f}  {text}")

    if args.timing:
        lines += margin_lines(args.timing, group_class, args.margin)

    failures = []
    if unloaded:
        failures.append(f"{len(unloaded)} hold buffers drive nothing, such as {unloaded[0]}")
    if args.limits:
        limits = {}
        for line in open(args.limits):
            words = line.split("#")[0].split()
            if len(words) == 2:
                limits[words[0]] = int(words[1])
        figures = dict(counts, total=total, scan=scan)
        for kind, limit in sorted(limits.items()):
            if kind not in figures and kind not in dict(CLASSES):
                failures.append(f"unknown class {kind} in {args.limits}")
                continue
            status = "met" if figures.get(kind, 0) <= limit else "MISSED"
            lines.append(f"target {kind:24s} {figures.get(kind, 0):6d} <= {limit:6d}  {status}")
            if status != "met":
                failures.append(f"{kind} {figures.get(kind, 0)} above {limit}")
        for needed in ("total", "scan"):
            if needed not in limits:
                failures.append(f"no target for {needed} in {args.limits}")
        class_sum = sum(limit for kind, limit in limits.items() if kind in dict(CLASSES))
        if "total" in limits and class_sum != limits["total"]:
            failures.append(f"class targets sum to {class_sum}, not to the total of {limits['total']}")

    lines.append("hold-buffers: " + ("FAIL, " + "; ".join(failures) if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if args.groups:
        with open(args.groups, "w") as out:
            out.write("\n".join(group_lines) + "\n")
    return 1 if failures else 0


def margin_lines(path, group_class, margin):
    """Splits each class by what its worst sink needs without the buffers."""
    needed = collections.Counter()
    margin_only = collections.Counter()
    spare = collections.Counter()
    latency = collections.defaultdict(list)
    seen = 0
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) != 6:
            sys.exit(f"hold_buffers: unparsed timing line: {line.strip()}")
        head, launch, capture, slack, delay, _sink = words
        if head not in group_class:
            sys.exit(f"hold_buffers: timing for unknown group {head}")
        kind, count = group_class[head]
        seen += 1
        bare = float(slack) - float(delay)
        if bare < 0.0:
            needed[kind] += count
        elif bare < margin:
            margin_only[kind] += count
        else:
            spare[kind] += count
        if launch != "-" and capture != "-":
            latency[kind].append(float(capture) - float(launch))
    if seen != len(group_class):
        sys.exit(f"hold_buffers: timing for {seen} of {len(group_class)} groups")
    lines = [f"slack without the group's buffers, margin {margin:.3f} ns:",
             f"{'class':24s} {'below 0':>8s} {'margin':>8s} {'above':>8s} {'capture-launch latency, ns':>28s}"]
    for kind, _text in CLASSES:
        values = latency[kind]
        spread = (f"{min(values):+.3f} .. {max(values):+.3f}, mean {sum(values) / len(values):+.3f}"
                  if values else "-")
        lines.append(f"{kind:24s} {needed[kind]:8d} {margin_only[kind]:8d} {spare[kind]:8d}  {spread}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
