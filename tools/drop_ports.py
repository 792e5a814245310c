#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : netlist copy for the equivalence job
# =============================================================================
"""Copies a structural netlist with some top ports made inner wires and some
pad pins tied to a constant.

The equivalence job compares the layout netlist with a reference whose scan
outputs were removed, so the netlist copy must lose them as well. Pads are
black boxes there, so a port held by the job's constants does not reach the
core through its pad: the pad's core pin is tied instead, in both designs.
"""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?"
                                 + re.escape(port) + r"(\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + r"\3", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of {port} in {top}")

    start = text[:header.start()] + f"module {top}({kept});"
    return start + body + text[end:]


def tie_pins(text, top, ties):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    for tie in ties:
        place, value = tie.split("=")
        instance, pin = place.rsplit(".", 1)
        connection = re.compile(r"(\b" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + re.escape(pin)
                                + r"\s*\(\s*(\\?[^\s()]+)\s*\)", re.S)
        found = connection.search(text)
        if not found:
            sys.exit(f"drop_ports: no pin {pin} on {instance}")
        net = found.group(2)
        if pin == "p2c":
            # The pad's output goes to a dangling wire and the net takes the constant
            loose = f"{instance}_{pin}_untied"
            text = text[:found.start()] + found.group(1) + f".{pin}({loose})" + text[found.end():]
            # The loose wire is declared ahead of the instances, since a name
            # used first is implicit, and the constant goes after the net's own
            # declaration.
            end = text.find("endmodule", header.end())
            text = text[:end] + f"  assign {net} = 1'b{value};\n" + text[end:]
            text = text[:header.end()] + f"\n  wire {loose};" + text[header.end():]
        else:
            text = text[:found.start()] + found.group(1) + f".{pin}(1'b{value})" + text[found.end():]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[], help="INSTANCE.PIN=0 or 1")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = drop_ports(text, args.top, args.port)
    text = tie_pins(text, args.top, args.tie)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
