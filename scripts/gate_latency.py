#!/usr/bin/env python3
# =============================================================================
# gate_latency.py : clock latency of each gate's bank against its neighbours
# =============================================================================
"""For every clock gate, compares the mean clock arrival at its registers with
that at the ungated registers which they exchange data or scan with: the
registers on the same clock tree in the fan-in and fan-out of the bank through
logic, scan links included. Arrivals come from
clock_arrivals.tcl, one file per corner."""

import argparse
import collections
import sys

import hold_buffers

REGISTER = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")
STOPS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_slgcp")


def read_arrivals(path):
    arrivals = {}
    corner = None
    for line in open(path):
        if line.startswith("#"):
            corner = line.split("(")[-1].split(",")[0]
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"gate_latency: unparsed line in {path}: {line.strip()}")
        arrivals[words[0]] = float(words[1])
    if not arrivals:
        sys.exit(f"gate_latency: no arrivals in {path}")
    return corner, arrivals


def clock_root(netlist, register):
    """First cell on the clock path that is no buffer, inverter or gate."""
    net = netlist.net(register, "CLK")
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return net
        cell, _pin = netlist.driver[net]
        master = netlist.master(cell)
        if master == hold_buffers.GATE_MASTER:
            net = netlist.net(cell, "CLK")
        elif hold_buffers.CLOCK_PASS.match(master):
            net = netlist.net(cell, "A")
        else:
            return cell
    return net


def neighbours(netlist, bank, outputs):
    """Ungated registers in the fan-in and fan-out of a bank, and scan links."""
    found = set()
    members = set(bank)

    # Fan-in through logic
    seen = set()
    pending = []
    for register in bank:
        for pin, net in netlist.instances[register][1].items():
            if pin in ("D", "SCD", "RESET_B", "SET_B"):
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        cell, _pin = netlist.driver[net]
        master = netlist.master(cell)
        if master.startswith(REGISTER):
            found.add(cell)
        elif not master.startswith(STOPS):
            for pin, source in netlist.instances[cell][1].items():
                if pin not in outputs.get(master, ()):
                    pending.append(source)

    # Fan-out through logic
    seen = set()
    pending = [netlist.net(register, "Q") for register in bank if netlist.net(register, "Q")]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if master.startswith(REGISTER):
                if pin != "CLK":
                    found.add(cell)
            elif not master.startswith(STOPS):
                for out_pin in outputs.get(master, ()):
                    out_net = netlist.net(cell, out_pin)
                    if out_net:
                        pending.append(out_net)
    return found - members


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("arrivals", nargs="+", help="clock_arrivals.tcl reports, one per corner")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest mean latency difference of a gate, ns, at every corner")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    outputs, _inputs = hold_buffers.lef_directions(hold_buffers.view_paths())
    netlist = hold_buffers.Netlist(hold_buffers.read_netlist(args.netlist), outputs)
    banks = collections.defaultdict(list)
    ungated = set()
    for name, (master, pins) in netlist.instances.items():
        if master.startswith(REGISTER) and "CLK" in pins:
            gate, _leaf = netlist.clock_of(name)
            if gate == "-":
                ungated.add(name)
            else:
                banks[gate].append(name)
    if not banks:
        sys.exit("gate_latency: no clock gate drives a register")

    corners = [read_arrivals(path) for path in args.arrivals]
    lines = [f"netlist {args.netlist}",
             f"{'gate':64s} {'regs':>5s} {'nbrs':>5s} " +
             " ".join(f"{corner + ' bank':>10s} {corner + ' nbrs':>10s} {corner + ' diff':>10s}"
                      for corner, _ in corners)]
    failures = []
    worst = {corner: 0.0 for corner, _ in corners}
    for gate in sorted(banks):
        bank = banks[gate]
        root = clock_root(netlist, bank[0])
        near = sorted(name for name in neighbours(netlist, bank, outputs) & ungated
                      if clock_root(netlist, name) == root)
        row = f"{gate:64s} {len(bank):5d} {len(near):5d} "
        cells = []
        for corner, arrivals in corners:
            missing = [name for name in bank + near if name not in arrivals]
            if missing:
                sys.exit(f"gate_latency: no {corner} arrival for {missing[0]}")
            bank_mean = sum(arrivals[name] for name in bank) / len(bank)
            if near:
                near_mean = sum(arrivals[name] for name in near) / len(near)
                difference = bank_mean - near_mean
                cells.append(f"{bank_mean:10.3f} {near_mean:10.3f} {difference:+10.3f}")
                if abs(difference) > abs(worst[corner]):
                    worst[corner] = difference
                if abs(difference) > args.limit:
                    failures.append(f"{gate} {corner} {difference:+.3f} ns")
            else:
                cells.append(f"{bank_mean:10.3f} {'-':>10s} {'-':>10s}")
        lines.append(row + " ".join(cells))
    for corner, value in worst.items():
        lines.append(f"worst difference {corner} {value:+.3f} ns, limit {args.limit:.3f} ns")
    lines.append("gate-latency: " + ("FAIL, " + "; ".join(failures[:5]) +
                                     (f" and {len(failures) - 5} more" if len(failures) > 5 else "")
                                     if failures else f"PASS, {len(banks)} gates"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
