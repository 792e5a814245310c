#!/usr/bin/env python3
# =============================================================================
# lef_pins.py : pins and size of a LEF abstract as plain text
# =============================================================================
"""Writes the macro size and each pin's direction, use and port shapes of a LEF
abstract, one line each and sorted, so that two abstracts can be compared
for pin compatibility while their obstructions differ."""

import argparse
import sys


def pin_lines(path):
    lines = []
    macro = pin = layer = None
    in_port = False
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro and pin is None:
            lines.append(f"size {macro} {words[1]} {words[3]}")
        elif key == "PIN" and macro:
            pin = words[1]
        elif pin and key in ("DIRECTION", "USE"):
            lines.append(f"pin {pin} {key.lower()} {words[1]}")
        elif pin and key == "PORT":
            in_port = True
        elif pin and in_port and key == "LAYER":
            layer = words[1]
        elif pin and in_port and key == "RECT":
            lines.append(f"pin {pin} rect {layer} {' '.join(words[1:5])}")
        elif pin and key == "END" and len(words) == 1:
            in_port = False
        elif pin and key == "END" and words[1] == pin:
            pin = None
            in_port = False
    if not any(line.startswith("pin ") for line in lines):
        sys.exit(f"lef_pins: no pins in {path}")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--header", default="", help="comment line to write first")
    args = parser.parse_args()
    if args.header:
        print(f"# {args.header}")
    print("\n".join(pin_lines(args.lef)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
