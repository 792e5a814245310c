#!/usr/bin/env python3
# =============================================================================
# scan_wire.py : scan chain lengths and link wire of a layout
# =============================================================================
"""Follows each chain from its scan input pad to its output gate and sums the
Manhattan distance between the cell centres of consecutive links."""

import argparse
import re
import sys

import hold_buffers


def components(def_path):
    """Cell centres from the DEF, in microns."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    sizes = {}
    for path in hold_buffers.view_paths():
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    centres = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for item in section.split(";"):
        found = pattern.search(item)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    outputs, _inputs = hold_buffers.lef_directions(hold_buffers.view_paths())
    netlist = hold_buffers.Netlist(hold_buffers.read_netlist(args.netlist), outputs)
    centres = components(args.def_file)
    total = 0.0
    for chain in range(args.chains):
        pad = f"u_pad_scan_in_{chain}"
        if pad not in netlist.instances:
            sys.exit(f"scan_wire: no pad {pad}")
        net = netlist.net(pad, "p2c")
        previous = pad
        length = 0
        wire = 0.0
        while True:
            target = None
            pending = [net]
            seen = set()
            while pending and target is None:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for cell, pin in netlist.loads.get(current, []):
                    master = netlist.master(cell)
                    if pin == "SCD" or cell.startswith("scan_out_gate_"):
                        target = cell
                        break
                    if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                        pending.append(netlist.net(cell, "X"))
                    elif master.startswith("sg13g2_inv"):
                        pending.append(netlist.net(cell, "Y"))
            if target is None:
                sys.exit(f"scan_wire: chain {chain} breaks after {length} registers")
            (x0, y0), (x1, y1) = centres[previous], centres[target]
            wire += abs(x1 - x0) + abs(y1 - y0)
            if target.startswith("scan_out_gate_"):
                break
            length += 1
            previous = target
            net = netlist.net(target, "Q")
        total += wire
        print(f"chain {chain}: {length} registers, {wire / 1000:.1f} mm")
    print(f"scan wire {total / 1000:.1f} mm in {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
