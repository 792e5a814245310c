#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain order and length from a netlist
# =============================================================================
import argparse
import re
import sys
from pathlib import Path

SCAN_CHAINS   = 8
SCAN_IN_PAD   = "u_pad_scan_in_%d"
SCAN_OUT_PAD  = "u_pad_scan_out_%d"
BUFFERS       = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS     = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_GATES  = re.compile(r"scan_out_gate_\d+$")
FLOW_LOG_LINE = re.compile(r"^scan: (\d+) chains of ([\d, ]+) flops\s*$")

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;.:=]))", re.S)


class NetlistError(Exception):
    pass


# =============================================================================
# Netlist reader
# =============================================================================

def tokens(text):
    position, end = 0, len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise NetlistError("unparsed text at line %d: %r" % (line, text[position:position + 40]))
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield match.group(2)[1:]
        else:
            yield match.group(match.lastindex)


def signal(stream, first):
    """One net reference (name, name[bit], constant or concatenation) and the
    token after it."""
    if first == "{":
        nets = []
        while True:
            part, separator = signal(stream, next(stream))
            nets.extend(part)
            if separator == "}":
                return nets, next(stream)
            if separator != ",":
                raise NetlistError("unexpected %r in a concatenation" % separator)
    if first == ")":
        return [], first
    look = next(stream)
    if look == "[":
        bit = next(stream)
        if next(stream) != "]":
            raise NetlistError("part selects are not read: %s[%s" % (first, bit))
        return ["%s[%s]" % (first, bit)], next(stream)
    return [first], look


def read_netlist(path):
    """Instances of a flat netlist: {name: (cell, {pin: net})}."""
    stream = tokens(Path(path).read_text())
    instances = {}
    modules = 0
    for word in stream:
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the checks read a flat netlist")
            while next(stream) != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            while next(stream) != ";":
                pass
        elif word == "endmodule":
            continue
        elif word == "assign":
            # A plain alias acts as a buffer
            target, equals = signal(stream, next(stream))
            source, closing = signal(stream, next(stream)) if equals == "=" else ([], equals)
            if len(target) != 1 or len(source) != 1 or closing != ";":
                raise NetlistError("only single-bit assign statements are read")
            instances["assign %d" % len(instances)] = ("assign", {"A": source[0], "X": target[0]})
        else:
            cell, name = word, next(stream)
            if next(stream) != "(":
                raise NetlistError("instance %s of %s has no connection list" % (name, cell))
            pins = {}
            while True:
                word = next(stream)
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise NetlistError("instance %s: connections are read by name only" % name)
                pin = next(stream)
                if next(stream) != "(":
                    raise NetlistError("instance %s pin %s: no net" % (name, pin))
                nets, closing = signal(stream, next(stream))
                if closing != ")":
                    raise NetlistError("instance %s pin %s: unexpected %r" % (name, pin, closing))
                pins[pin] = nets[0] if len(nets) == 1 else nets
            if next(stream) != ";":
                raise NetlistError("instance %s is not closed by ';'" % name)
            instances[name] = (cell, pins)
    if modules != 1:
        raise NetlistError("no module found")
    return instances


# =============================================================================
# Chains
# =============================================================================

def loads_by_net(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((name, pin))
    return loads


def scan_flop(cell, pins):
    return "SCD" in pins and "SCE" in pins


def next_links(instances, loads, net, inverted):
    """Scan inputs and scan output pads that a net reaches through buffers and
    inverters, each with the inversion on the way."""
    reached, pending, seen = [], [(net, inverted)], set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if pin == "SCD" and scan_flop(cell, pins):
                reached.append((name, parity))
            elif pin == "c2p" and re.match(SCAN_OUT_PAD.replace("%d", r"\d+") + "$", name):
                reached.append((name, parity))
            elif pin == "A" and (BUFFERS.match(cell) or cell == "assign") and isinstance(pins.get("X"), str):
                pending.append((pins["X"], parity))
            elif pin == "A" and INVERTERS.match(cell) and isinstance(pins.get("Y"), str):
                pending.append((pins["Y"], not parity))
            elif pin == "A" and OUTPUT_GATES.match(name) and isinstance(pins.get("X"), str):
                # The AND with test mode in front of each scan output pad
                pending.append((pins["X"], parity))
    return reached


def trace(instances):
    """Each chain's flops in shift order, its output inversion and the faults
    found on the way."""
    loads = loads_by_net(instances)
    flops = {name for name, (cell, pins) in instances.items() if scan_flop(cell, pins)}
    chains, faults, owner = [], [], {}
    for chain in range(SCAN_CHAINS):
        pad = instances.get(SCAN_IN_PAD % chain)
        if pad is None or not isinstance(pad[1].get("p2c"), str):
            faults.append("chain %d: no scan_in pad net" % chain)
            chains.append(None)
            continue
        net, inverted, order = pad[1]["p2c"], False, []
        while True:
            reached = next_links(instances, loads, net, inverted)
            if len(reached) != 1:
                where = order[-1] if order else SCAN_IN_PAD % chain
                faults.append("chain %d: %s reaches %d scan inputs after %d flops"
                              % (chain, where, len(reached), len(order)))
                order = None
                break
            name, inverted = reached[0]
            if name.startswith("u_pad_scan_out_"):
                if name != SCAN_OUT_PAD % chain:
                    faults.append("chain %d: ends at %s" % (chain, name))
                    order = None
                break
            if name in owner:
                faults.append("chain %d: %s is already in chain %d" % (chain, name, owner[name]))
                order = None
                break
            owner[name] = chain
            order.append(name)
            cell, pins = instances[name]
            if isinstance(pins.get("Q"), str):
                net = pins["Q"]
            elif isinstance(pins.get("Q_N"), str):
                net, inverted = pins["Q_N"], not inverted
            else:
                faults.append("chain %d: %s drives nothing" % (chain, name))
                order = None
                break
        chains.append(None if order is None else (order, inverted))
    orphans = sorted(flops - set(owner))
    if orphans:
        faults.append("%d scan flops are reached from no scan input, such as %s" % (len(orphans), orphans[0]))
    return chains, faults


def flow_lengths(path):
    lengths = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = FLOW_LOG_LINE.match(line)
        if match:
            lengths = [int(value) for value in match.group(2).split(",")]
            if len(lengths) != int(match.group(1)):
                raise NetlistError("flow log line lists %d lengths for %s chains" % (len(lengths), match.group(1)))
    return lengths


# =============================================================================
# Bad input for the shift check
# =============================================================================

def verilog_name(name):
    """A name as the netlist writes it: escaped unless a plain identifier or bit."""
    if re.match(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


def cut_link(source, target, instances, chains, chain, position):
    """Copy of the netlist whose chain has its scan input at one flop tied low."""
    if chains[chain] is None or position >= len(chains[chain][0]):
        raise NetlistError("chain %d has no flop %d to cut at" % (chain, position))
    name = chains[chain][0][position]
    net = instances[name][1]["SCD"]
    text = Path(source).read_text()
    start = text.find(verilog_name(name) + " (")
    if start < 0:
        raise NetlistError("instance %s not found in the text" % name)
    end = text.find(";", start)
    body = text[start:end]
    old = ".SCD(%s)" % verilog_name(net)
    if body.count(old) != 1:
        raise NetlistError("scan input of %s not found in the text" % name)
    Path(target).write_text(text[:start] + body.replace(old, ".SCD(1'b0)") + text[end:])
    return name


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain order and length from a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="chain report written here")
    parser.add_argument("--plusargs", help="simulator arguments with each chain's length and inversion")
    parser.add_argument("--flow-log", help="layout log whose chain line is compared")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="write a copy with this link cut")
    parser.add_argument("--cut-netlist", help="where the cut copy goes")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
        chains, faults = trace(instances)
        expected = flow_lengths(args.flow_log) if args.flow_log else None
    except (OSError, NetlistError, StopIteration) as error:
        print("scan chains: cannot read the netlist: %s" % (error or "unexpected end"))
        print("scan chains: FAIL")
        return 1

    if args.cut:
        chain, position = (int(value) for value in args.cut.split(":"))
        try:
            name = cut_link(args.netlist, args.cut_netlist, instances, chains, chain, position)
        except (OSError, NetlistError) as error:
            print("scan chains: %s" % error)
            return 1
        print("scan chains: chain %d cut at flop %d (%s) in %s" % (chain, position, name, args.cut_netlist))
        return 0

    if args.flow_log and expected is None:
        faults.append("no chain line in the flow log %s" % args.flow_log)

    # Lengths for the shift run: the traced ones, else the flow's for a broken chain
    lengths, inversions = [], []
    lines = ["# Generated by scripts/scan_chains.py from %s" % args.netlist,
             "# chain  length  inverted  first flop .. last flop"]
    for chain, found in enumerate(chains):
        if found is None:
            nominal = expected[chain] if expected and chain < len(expected) else 0
            lengths.append(nominal)
            inversions.append(0)
            lines.append("%-7d %-7s %-9s broken, the shift run takes %d" % (chain, "-", "-", nominal))
            continue
        order, inverted = found
        lengths.append(len(order))
        inversions.append(int(inverted))
        lines.append("%-7d %-7d %-9s %s .. %s" % (chain, len(order), "yes" if inverted else "no",
                                                 order[0] if order else "-", order[-1] if order else "-"))
        if expected and chain < len(expected) and expected[chain] != len(order):
            faults.append("chain %d: %d flops in the netlist, %d in the flow log" % (chain, len(order), expected[chain]))
    for fault in faults:
        lines.append("FAULT " + fault)
    Path(args.report).write_text("\n".join(lines) + "\n")

    if args.plusargs:
        words = ["+length%d=%d +invert%d=%d" % (chain, lengths[chain], chain, inversions[chain])
                 for chain in range(SCAN_CHAINS)]
        Path(args.plusargs).write_text("\n".join(words) + "\n")

    for line in lines[1:]:
        print(line)
    print("scan chains: %s, %d chains traced, %d faults" % ("FAIL" if faults else "PASS",
                                                          sum(1 for found in chains if found), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
