#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : turn top ports of a netlist into wires
# =============================================================================
"""Copies a structural netlist with some ports of its top made inner wires.

The equivalence job compares the layout netlist with a reference whose scan
outputs were removed, so the netlist copy must lose them as well.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
