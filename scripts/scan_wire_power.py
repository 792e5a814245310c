#!/usr/bin/env python3
# =============================================================================
# scan_wire_power.py : burst power of the scan branches of a layout
# =============================================================================
"""Splits the scan branches off the nets that feed scan inputs (branches) and
compares the burst power of a layout with and without them (table)."""

import argparse
import collections
import re
import sys

BUFFERS = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")


def plain(name):
    return name.replace("\\", "")


def is_scan_leaf(instance, pin):
    return pin == "SCD" or (instance.startswith("scan_out_gate_") and pin == "A")


# SPEF nets

class Net:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.conn = []
        self.caps = []
        self.res = []
        self.tail = []


def read_spef(path):
    """Header lines, name map and the nets in file order."""
    head, names, nets = [], {}, []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if net is None:
                if words[:1] == ["*D_NET"]:
                    net = Net(words[1], line)
                    section = None
                    continue
                head.append(line)
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                continue
            if words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
                continue
            if words[:1] == ["*END"]:
                nets.append(net)
                net = None
                continue
            if not words:
                continue
            if section == "*CONN":
                net.conn.append(line)
            elif section == "*CAP":
                net.caps.append(line)
            elif section == "*RES":
                net.res.append(line)
            else:
                net.tail.append(line)
    if net is not None:
        sys.exit(f"scan_wire_power: {path} ends inside net {net.name}")
    return head, names, nets


def node_pin(node, names):
    """(instance, pin) of a pin node, None for a wire node or a port."""
    code, _, pin = node.partition(":")
    if not pin or pin.isdigit():
        return None
    return names.get(code, code), pin


# Scan branches

def branches(args):
    head, names, nets = read_spef(args.spef)

    # Pins of every net
    loads = {}
    driver = {}
    cells = {}
    for net in nets:
        loads[net.name] = []
        for line in net.conn:
            words = line.split()
            kind, node, direction = words[0], words[1], words[2]
            if "*D" in words and node_pin(node, names):
                cells[node_pin(node, names)[0]] = words[words.index("*D") + 1]
            if direction == ("I" if kind == "*P" else "O"):
                driver[net.name] = node
            else:
                loads[net.name].append(node)
    output_net = {}
    for net_name, node in driver.items():
        found = node_pin(node, names)
        if found:
            output_net[found[0]] = net_name

    # A buffer is part of the scan branch when every load behind it is a scan input
    leaf_nodes = set()
    for net in nets:
        for node in loads[net.name]:
            if node_pin(node, names) and is_scan_leaf(*node_pin(node, names)):
                leaf_nodes.add(node)
    scan_buffers = set()
    changed = True
    while changed:
        changed = False
        for net in nets:
            for node in loads[net.name]:
                if node in leaf_nodes or not node_pin(node, names):
                    continue
                instance = node_pin(node, names)[0]
                if not cells.get(instance, "").startswith(BUFFERS):
                    continue
                behind = loads.get(output_net.get(instance), [])
                if behind and all(load in leaf_nodes for load in behind):
                    leaf_nodes.add(node)
                    scan_buffers.add(instance)
                    changed = True

    # Wire nodes that serve scan leaves only, from the driver down the RC tree
    removed = {}
    rows = []
    loops = 0
    for net in nets:
        scan_loads = [node for node in loads[net.name] if node in leaf_nodes]
        if not scan_loads or net.name not in driver:
            continue
        source = node_pin(driver[net.name], names)
        if source and source[0] in scan_buffers:
            kind = "scan"
        elif len(scan_loads) == len(loads[net.name]):
            kind = "scan only"
        else:
            kind = "shared"
        neighbours = collections.defaultdict(list)
        for line in net.res:
            _, a, b, _value = line.split()[:4]
            neighbours[a].append(b)
            neighbours[b].append(a)
        root = driver[net.name]
        parent = {root: None}
        order = [root]
        for node in order:
            for other in neighbours[node]:
                if other not in parent:
                    parent[other] = node
                    order.append(other)
        if len(net.res) != len(parent) - 1:
            loops += 1
        functional = {node: False for node in parent}
        serves_scan = {node: False for node in parent}
        missing = [node for node in loads[net.name] if node not in parent]
        if missing:
            sys.exit(f"scan_wire_power: net {names.get(net.name, net.name)} has loads off its RC tree: {missing[:3]}")
        for node in reversed(order):
            if node in leaf_nodes:
                serves_scan[node] = True
            elif node in loads[net.name]:
                functional[node] = True
            up = parent[node]
            if up is not None:
                functional[up] |= functional[node]
                serves_scan[up] |= serves_scan[node]
        scan_nodes = {node for node in parent
                      if node != root and serves_scan[node] and not functional[node]}
        wire = 0.0
        scan_wire = 0.0
        for line in net.caps:
            words = line.split()
            value = float(words[-1])
            wire += value
            if words[1] in scan_nodes:
                scan_wire += value
        if kind != "scan":
            removed[net.name] = scan_nodes
        found = node_pin(root, names)
        source = f"{found[0]}:{found[1]}" if found else names.get(root, root)
        rows.append((names.get(net.name, net.name), source, kind, wire * 1000, scan_wire * 1000,
                     len(scan_loads), len(loads[net.name])))

    with open(f"{args.out}/branches.tsv", "w") as table:
        table.write("net\tdriver\tkind\twire_ff\tscan_wire_ff\tscan_loads\tloads\n")
        for row in rows:
            table.write("\t".join([row[0], row[1], row[2], f"{row[3]:.4f}", f"{row[4]:.4f}", str(row[5]), str(row[6])]) + "\n")

    # Pins for the copy: cut from a functional net, or silenced
    with open(f"{args.out}/leaves.txt", "w") as leaves:
        for net in nets:
            source = node_pin(driver.get(net.name, ""), names) if net.name in driver else None
            cut = not (source and source[0] in scan_buffers)
            for node in loads[net.name]:
                if node in leaf_nodes:
                    instance, pin = node_pin(node, names)
                    leaves.write(f"{'cut' if cut else 'quiet'} {instance} {pin}\n")
        for instance in sorted(scan_buffers):
            leaves.write(f"buffer {instance}\n")

    # SPEF copy without the scan branches
    gone = set().union(*removed.values()) if removed else set()
    coupling_dropped = 0.0
    with open(f"{args.out}/copy.spef", "w") as spef:
        spef.writelines(head)
        for net in nets:
            scan_nodes = removed.get(net.name, set())
            caps = []
            for line in net.caps:
                words = line.split()
                if words[1] in scan_nodes:
                    continue
                if len(words) == 4 and words[2] in gone:
                    coupling_dropped += float(words[3])
                    continue
                caps.append(line)
            res = [line for line in net.res
                   if line.split()[1] not in scan_nodes and line.split()[2] not in scan_nodes]
            conn = [line for line in net.conn if line.split()[1] not in scan_nodes]
            total = sum(float(line.split()[-1]) for line in caps)
            spef.write(f"*D_NET {net.name} {total:g}\n")
            for title, lines in (("*CONN", conn), ("*CAP", caps), ("*RES", res)):
                if lines:
                    spef.write(f"{title}\n")
                    spef.writelines(lines)
            spef.writelines(net.tail)
            spef.write("*END\n\n")

    shared = [row for row in rows if row[2] == "shared"]
    print(f"nets feeding scan inputs  {len(rows)} ({len(shared)} shared with function, "
          f"{sum(1 for row in rows if row[2] == 'scan only')} with scan loads only, "
          f"{sum(1 for row in rows if row[2] == 'scan')} behind scan buffers)")
    print(f"scan buffers              {len(scan_buffers)}")
    print(f"scan leaves               {len(leaf_nodes) - len(scan_buffers)}")
    print(f"wire of these nets        {sum(row[3] for row in rows) / 1000:.3f} pF")
    print(f"scan branch wire          {sum(row[4] for row in rows) / 1000:.3f} pF "
          f"(shared nets {sum(row[4] for row in shared) / 1000:.3f} pF)")
    print(f"neighbour coupling cut    {coupling_dropped:.3f} pF")
    print(f"RC graphs with loops      {loops}")
    return 0


# Power with and without the branches

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"scan_wire_power: {path} is not an instance power table")
        for line in table:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = (words[1], *(float(value) for value in words[2:6]))
    return power


def table(args):
    base = read_power(args.base)
    quiet = read_power(args.quiet)
    copy = read_power(args.copy)
    if not base.keys() == quiet.keys() == copy.keys():
        sys.exit("scan_wire_power: the power tables hold different instances")
    density = {}
    for line in open(args.densities):
        pin, value = line.split()
        density[pin] = float(value)

    buffers = set()
    for line in open(f"{args.branches}/leaves.txt"):
        words = line.split()
        if words[0] == "buffer":
            buffers.add(words[1])
    drivers = set()
    wire_switching = 0.0
    wire_pf = 0.0
    with open(f"{args.branches}/branches.tsv") as rows:
        rows.readline()
        for line in rows:
            source, scan_wire = line.split("\t")[1], float(line.split("\t")[4])
            instance = source.split(":")[0]
            if instance in buffers:
                continue
            drivers.add(instance)
            if source not in density:
                sys.exit(f"scan_wire_power: no activity for driver {source}")
            wire_pf += scan_wire / 1000
            wire_switching += 0.5 * scan_wire * 1e-15 * args.volts ** 2 * density[source] * 1000

    def change(first, second, names, columns):
        return sum(first[name][column] - second[name][column]
                   for name in names for column in columns) * 1000

    rest = set(base) - drivers - buffers
    groups = [
        ("Scan inputs, internal", change(base, quiet, set(base) - buffers, [1, 2])),
        ("Scan buffers", change(base, quiet, buffers, [1, 2])),
        ("Drivers, switching of the scan wire", wire_switching),
        ("Drivers, switching of the scan pins", change(quiet, copy, drivers, [2]) - wire_switching),
        ("Drivers, internal", change(quiet, copy, drivers, [1])),
        ("Other cells (slew, coupling)", change(quiet, copy, rest | buffers, [1, 2])),
        ("Leakage", change(base, copy, base, [3])),
    ]
    total_base = sum(value[4] for value in base.values()) * 1000
    total_copy = sum(value[4] for value in copy.values()) * 1000
    print(f"burst power with scan     {total_base:.3f} mW")
    print(f"burst power without       {total_copy:.3f} mW")
    print(f"scan branch wire          {wire_pf:.3f} pF on {len(drivers)} drivers")
    for title, value in groups:
        print(f"{title:<38}{value:8.3f} mW")
    print(f"{'Sum':<38}{sum(value for _title, value in groups):8.3f} mW")
    print(f"{'Difference':<38}{total_base - total_copy:8.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("branches")
    split.add_argument("spef")
    split.add_argument("out")
    compare = commands.add_parser("table")
    compare.add_argument("base")
    compare.add_argument("quiet")
    compare.add_argument("copy")
    compare.add_argument("densities")
    compare.add_argument("branches")
    compare.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()
    return branches(args) if args.command == "branches" else table(args)


if __name__ == "__main__":
    sys.exit(main())
