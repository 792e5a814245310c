#!/usr/bin/env python3
# =============================================================================
# pad_order.py : pad order document from the final DEF
# =============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

# Counterclockwise from the north end of the west side
SIDES = ["west", "south", "east", "north"]
SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "IO_BOND_"
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class PadError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise PadError("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        if master.startswith(PAD_PREFIX) or name.startswith(BOND_PREFIX):
            components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    pins = {}
    for statement in re.split(r";\s*\n", section(text, "PINS")):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        places = [(int(x) / units, int(y) / units) for x, y in
                  re.findall(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        pins[head.group(1)] = {"direction": direction.group(1) if direction else "",
                               "use": use.group(1) if use else "SIGNAL", "places": places}

    # Only the nets of ports, whose connections come first. The router keeps
    # the nets of the bond pads among the special nets.
    pad_nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*PIN\s+(\S+)\s*\)([^;+]*)", section(text, kind), re.M):
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(3)):
                if pin == "pad" and not inst.startswith(BOND_PREFIX):
                    pad_nets[inst] = match.group(2)
    return {"die": die, "components": components, "pins": pins, "pad_nets": pad_nets}


def read_sizes(lef_paths, masters):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if match.group(1) in masters:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise PadError("no LEF view of %s" % ", ".join(missing))
    return sizes


def read_planned_sides(path):
    """Pad instances of each side as the pad script lists them."""
    text = Path(path).read_text()
    return {side: body.split() for side, body in re.findall(r"set\s+pads\((\w+)\)\s+\{(.*?)\}", text, re.S)}


# =============================================================================
# Pad table
# =============================================================================

def side_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def oriented_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def ring_position(side, centre, die):
    """Distance from the corner where the side begins, counterclockwise."""
    x, y = centre
    return {"west": die[3] - y, "south": x - die[0], "east": y - die[1], "north": die[2] - x}[side]


def build_pads(design, sizes):
    die = design["die"]
    pads = []
    for name, component in design["components"].items():
        if not component["master"].startswith(PAD_PREFIX):
            continue
        box = oriented_box(component, sizes[component["master"]])
        side = side_of(box, die)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        bond = design["components"].get(BOND_PREFIX + name)
        if bond is None:
            raise PadError("%s has no bond pad" % name)
        bond_box = oriented_box(bond, sizes[bond["master"]])
        bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)

        if component["master"] in SUPPLY_NETS:
            signal = SUPPLY_NETS[component["master"]]
        elif name in design["pad_nets"]:
            signal = design["pad_nets"][name]
        else:
            raise PadError("%s joins no port" % name)
        pin = design["pins"].get(signal)
        if pin is None:
            raise PadError("no port %s for %s" % (signal, name))
        if not any(abs(x - bond_centre[0]) < 1e-3 and abs(y - bond_centre[1]) < 1e-3 for x, y in pin["places"]):
            raise PadError("port %s has no pin on the bond pad of %s" % (signal, name))
        if pin["use"] == "POWER":
            direction = "power"
        elif pin["use"] == "GROUND":
            direction = "ground"
        else:
            direction = DIRECTIONS.get(pin["direction"], pin["direction"].lower())

        pads.append({"name": name, "master": component["master"], "side": side,
                     "position": ring_position(side, centre, die), "signal": signal,
                     "direction": direction, "bond": bond_centre, "bond_master": bond["master"]})
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), pad["position"]))
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    return pads


def check_plan(pads, planned):
    """The pads of each side are those of the pad script, in its order."""
    for side in SIDES:
        placed = [pad for pad in pads if pad["side"] == side]
        # The script lists west and east from north to south, north and south
        # from west to east
        if side in ("west", "east"):
            placed.sort(key=lambda pad: -pad["bond"][1])
        else:
            placed.sort(key=lambda pad: pad["bond"][0])
        names = [pad["name"] for pad in placed]
        if names != planned.get(side, []):
            raise PadError("the %s side holds %s, the pad script %s"
                           % (side, " ".join(names), " ".join(planned.get(side, []))))


def assign_supplies(pads, die):
    """Rail of each supply pad, and the I/O supply pads nearest to each
    signal pad along the ring."""
    side_length = die[2] - die[0]
    perimeter = 4 * side_length

    def along(pad):
        return SIDES.index(pad["side"]) * side_length + pad["position"]

    def nearest(pad, rail):
        candidates = [other for other in pads if other["signal"] == rail and other["master"] in SUPPLY_NETS]
        if not candidates:
            raise PadError("the ring has no %s pad" % rail)
        gap = lambda other: min(abs(along(pad) - along(other)), perimeter - abs(along(pad) - along(other)))
        return min(candidates, key=gap)["number"]

    for pad in pads:
        if pad["master"] in SUPPLY_NETS:
            pad["supply"] = "core" if pad["signal"] in ("VDD", "VSS") else "I/O"
        else:
            pad["supply"] = "I/O %d, %d" % (nearest(pad, "IOVDD"), nearest(pad, "IOVSS"))


# =============================================================================
# Document
# =============================================================================

def number(value):
    text = "%.3f" % value
    return text.rstrip("0").rstrip(".") if "." in text else text


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def document(pads, die, sizes, source, part="Baryte-TRK", name="pad_order.rst",
             generator="scripts/pad_order.py", target="make pad-order"):
    counts = {kind: sum(1 for pad in pads if pad["signal"] == kind and pad["master"] in SUPPLY_NETS)
              for kind in ("VDD", "VSS", "IOVDD", "IOVSS")}
    signal_count = sum(1 for pad in pads if pad["master"] not in SUPPLY_NETS)
    pad_size = sizes[next(pad["master"] for pad in pads)]
    bond_size = sizes[pads[0]["bond_master"]]
    rule = ".. " + "=" * 77
    title = "%s pad order" % part
    lines = [rule, ".. %s : %s pad ring order and bond pads" % (name, part), rule,
             ".. Generated by %s from %s (%s). Do not edit." % (generator, source, target), "",
             "=" * len(title), title, "=" * len(title), ""] + heading("1. Pad ring")
    lines += wrap("%s has %d pads in one ring on a %s x %s um die: %d signal pads and %d "
                  "supply pads (%d VDD, %d VSS, %d IOVDD and %d IOVSS). Each pad cell is %s x %s um, "
                  "with a %s x %s um bond pad on its outer side, toward the die edge. The supply rails run "
                  "through every pad cell, so all supply pads of one rail are joined in the ring. "
                  "The pads of each side are given in the following table."
                  % (part, len(pads), prose(die[2] - die[0]), prose(die[3] - die[1]), signal_count,
                     len(pads) - signal_count, counts["VDD"], counts["VSS"], counts["IOVDD"], counts["IOVSS"],
                     number(pad_size[0]), number(pad_size[1]), number(bond_size[0]), number(bond_size[1])))
    rows = []
    for side in SIDES:
        placed = [pad for pad in pads if pad["side"] == side]
        supply = sum(1 for pad in placed if pad["master"] in SUPPLY_NETS)
        pitches = [round(b["position"] - a["position"], 3) for a, b in zip(placed, placed[1:])]
        pitch = "" if not pitches else number(min(pitches)) if min(pitches) == max(pitches) else \
            "%s to %s" % (number(min(pitches)), number(max(pitches)))
        rows.append([side.capitalize(), str(len(placed)), str(len(placed) - supply), str(supply), pitch])
    lines += [""] + table(["Side", "Pads", "Signal", "Supply", "Pitch (um)"], rows) + [""]

    lines += heading("2. Pads")
    lines += wrap("Pads are numbered counterclockwise from the north end of the west side. The position "
                  "is the distance of the pad cell's centre from the corner where its side begins in that "
                  "order, and the bond pad centre is given in die coordinates, both in um. The supply "
                  "column gives the rail of a supply pad, core (VDD, VSS) or I/O (IOVDD, IOVSS), and for a "
                  "signal pad the numbers of the IOVDD and IOVSS pads nearest to it along the ring. "
                  "The pads are listed in the following table.")
    rows = [[str(pad["number"]), pad["side"], number(pad["position"]), pad["name"], pad["master"],
             pad["signal"], pad["direction"], pad["supply"], number(pad["bond"][0]), number(pad["bond"][1])]
            for pad in pads]
    header = ["Pad", "Side", "Position", "Instance", "Cell", "Signal", "Dir", "Supply", "Bond x", "Bond y"]
    lines += [""] + table(header, rows)
    return "\n".join(lines) + "\n"


def heading(title):
    return [title, "=" * len(title), ""]


def prose(value):
    return "{:,}".format(round(value)) if abs(value - round(value)) < 1e-3 else number(value)


def wrap(text, width=84):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = word if not current else current + " " + word
    return lines + [current]


# =============================================================================
# Swapped copy
# =============================================================================

def swap_pads(source, first, second, output):
    """A copy of a DEF in which two pads and their bond pads trade places."""
    text = Path(source).read_text(errors="replace")
    for a, b in ((first, second), (BOND_PREFIX + first, BOND_PREFIX + second)):
        places = {}
        for name in (a, b):
            match = re.search(r"^(\s*-\s+%s\s+\S+\s+)(\+\s+(?:FIXED|PLACED)\s+\([^)]*\)\s+\S+)" % re.escape(name),
                              text, re.M)
            if not match:
                raise PadError("%s is not placed in %s" % (name, source))
            places[name] = match
        spans = sorted((places[name].span(2), places[other].group(2))
                       for name, other in ((a, b), (b, a)))
        for (start, end), place in reversed(spans):
            text = text[:start] + place + text[end:]
    Path(output).write_text(text)


# =============================================================================
# Main
# =============================================================================

def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    return [str(platform / "sg13g2_io.lef"), str(platform / "bondpad_70x70.lef")]


def main():
    parser = argparse.ArgumentParser(description="Pad order document from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the placed pad ring")
    parser.add_argument("--pads", help="pad script whose side lists the ring must follow")
    parser.add_argument("--lef", action="append", help="LEF views of the pad and bond pad cells")
    parser.add_argument("--output", help="document to write")
    parser.add_argument("--part", default="Baryte-TRK", help="name of the part in the document")
    parser.add_argument("--swap", nargs=2, metavar="PAD", help="write a copy of the DEF with these two pads swapped")
    parser.add_argument("--swapped-def", help="copy written by --swap")
    args = parser.parse_args()

    try:
        if args.swap:
            if not args.swapped_def:
                raise PadError("--swap needs --swapped-def")
            swap_pads(args.def_file, args.swap[0], args.swap[1], args.swapped_def)
            print("pad_order: %s and %s swapped in %s" % (args.swap[0], args.swap[1], args.swapped_def))
            return 0
        design = read_def(args.def_file)
        masters = {component["master"] for component in design["components"].values()}
        sizes = read_sizes(args.lef or default_lefs(), masters)
        pads = build_pads(design, sizes)
        if args.pads:
            check_plan(pads, read_planned_sides(args.pads))
        assign_supplies(pads, design["die"])
        text = document(pads, design["die"], sizes, "the final DEF", part=args.part,
                        name=Path(args.output).name if args.output else "pad_order.rst")
    except (OSError, PadError, AttributeError, ValueError) as error:
        print("pad_order: %s" % error)
        return 1
    if args.output:
        Path(args.output).write_text(text)
        print("pad_order: %d pads written to %s" % (len(pads), args.output))
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
