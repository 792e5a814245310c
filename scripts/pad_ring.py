#!/usr/bin/env python3
# =============================================================================
# pad_ring.py : pad ring of a layout and its abstract against the pad table
# =============================================================================
"""Holds the pads of a placed or final DEF, and the pins of the hand-off
abstract, to the table that the pad rule gives for the part's die (position
and bond pad centre of each pad), and that table to Baryte-TRK's pad order
document (order, cells, sides, signals). Also writes the bad copies that the
check must refuse: one pad moved by a number of pitches along its side, or
two pads swapped, each with its bond pad and pins."""

import argparse
import re
import sys
from pathlib import Path

import lef_pins
import pad_order
import pad_table
from check_floorplan import read_pad_document

TOLERANCE_UM = 0.001
ABSTRACT_PINS = {"in": ("INPUT", "SIGNAL"), "out": ("OUTPUT", "SIGNAL"), "inout": ("INOUT", "SIGNAL"),
                 "power": (None, "POWER"), "ground": (None, "GROUND")}


class RingError(Exception):
    pass


def close(a, b):
    return abs(a - b) <= TOLERANCE_UM


def point(values):
    return "(%s, %s)" % tuple(pad_order.number(value) for value in values)


# =============================================================================
# Table against Baryte-TRK's order
# =============================================================================

def check_table(pads, reference, faults):
    """The derived table keeps Baryte-TRK's pads in its order, on its sides,
    with its cells and signals."""
    for pad in pads:
        row = reference.get(pad["name"])
        if row is None:
            faults.append("table: %s is not in Baryte-TRK's pad order" % pad["name"])
            continue
        ours = (pad["number"], pad["side"], pad["master"], pad["signal"], pad["direction"])
        theirs = (row["number"], row["side"], row["cell"], row["signal"], row["direction"])
        if ours != theirs:
            faults.append("table: %s is pad %d on the %s side, %s, %s, %s; Baryte-TRK's is pad %d on the %s side, "
                          "%s, %s, %s" % ((pad["name"],) + ours + theirs))
    for name in sorted(set(reference) - {pad["name"] for pad in pads}):
        faults.append("table: %s of Baryte-TRK's pad order is not in the table" % name)


# =============================================================================
# DEF against the table
# =============================================================================

def def_pads(design, sizes):
    """Side, position, bond pad centre, signal and pin places of each pad of
    the DEF, numbered as in the pad order document."""
    die = design["die"]
    pads = []
    for name, component in design["components"].items():
        if not component["master"].startswith(pad_order.PAD_PREFIX):
            continue
        box = pad_order.oriented_box(component, sizes[component["master"]])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side = pad_order.side_of(box, die)
        bond = design["components"].get(pad_order.BOND_PREFIX + name)
        bond_centre = None
        if bond is not None:
            bond_box = pad_order.oriented_box(bond, sizes[bond["master"]])
            bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        if component["master"] in pad_order.SUPPLY_NETS:
            signal = pad_order.SUPPLY_NETS[component["master"]]
        else:
            signal = design["pad_nets"].get(name)
        pads.append({"name": name, "master": component["master"], "side": side, "signal": signal,
                     "position": pad_order.ring_position(side, centre, die), "bond": bond_centre})
    pads.sort(key=lambda pad: (pad_order.SIDES.index(pad["side"]), pad["position"]))
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    return pads


def pin_direction(pin):
    if pin["use"] in ("POWER", "GROUND"):
        return pin["use"].lower()
    return pad_order.DIRECTIONS.get(pin["direction"], pin["direction"].lower())


def check_def(design, sizes, table, faults):
    die = design["die"]
    side = table["ring"]["die_side"]
    if not all(close(a, b) for a, b in zip(die, (0.0, 0.0, side, side))):
        faults.append("def: the die is %s to %s, the table's die %s um square"
                      % (point(die[:2]), point(die[2:]), pad_order.number(side)))
    placed = {pad["name"]: pad for pad in def_pads(design, sizes)}
    for pad in table["pads"]:
        name = pad["name"]
        found = placed.get(name)
        if found is None:
            faults.append("def: %s of the table is not placed" % name)
            continue
        if (found["number"], found["side"]) != (pad["number"], pad["side"]):
            faults.append("def: %s is pad %d on the %s side, the table's pad %d on the %s side"
                          % (name, found["number"], found["side"], pad["number"], pad["side"]))
        if found["master"] != pad["master"]:
            faults.append("def: %s is %s, the table's %s" % (name, found["master"], pad["master"]))
        if not close(found["position"], pad["position"]):
            faults.append("def: %s is %s um along the %s side, the table's %s um"
                          % (name, pad_order.number(found["position"]), found["side"],
                             pad_order.number(pad["position"])))
        if found["bond"] is None:
            faults.append("def: %s has no bond pad" % name)
        elif not (close(found["bond"][0], pad["bond"][0]) and close(found["bond"][1], pad["bond"][1])):
            faults.append("def: %s has its bond pad centre at %s, the table's %s"
                          % (name, point(found["bond"]), point(pad["bond"])))
        if found["signal"] != pad["signal"]:
            faults.append("def: %s carries %s, the table's %s" % (name, found["signal"], pad["signal"]))
            continue
        pin = design["pins"].get(pad["signal"])
        if pin is None:
            faults.append("def: %s has no port %s" % (name, pad["signal"]))
            continue
        if not any(close(x, pad["bond"][0]) and close(y, pad["bond"][1]) for x, y in pin["places"]):
            faults.append("def: %s has no pin of port %s at the table's bond pad centre %s"
                          % (name, pad["signal"], point(pad["bond"])))
        if pin_direction(pin) != pad["direction"]:
            faults.append("def: %s has port %s of direction %s, the table's %s"
                          % (name, pad["signal"], pin_direction(pin), pad["direction"]))
    for name in sorted(set(placed) - {pad["name"] for pad in table["pads"]}):
        faults.append("def: %s is not in the table" % name)
    return len(placed)


# =============================================================================
# Abstract against the table
# =============================================================================

def read_abstract(path):
    """Size and pins of a LEF abstract: direction, use and shapes."""
    try:
        lines = lef_pins.pin_lines(path)
    except SystemExit as error:
        raise RingError(str(error))
    sizes, pins = [], {}
    for line in lines:
        words = line.split()
        if words[0] == "size":
            sizes.append((float(words[2]), float(words[3])))
            continue
        pin = pins.setdefault(words[1], {"direction": None, "use": None, "rects": []})
        if words[2] == "rect" and len(words) == 8:
            pin["rects"].append(tuple(float(value) for value in words[4:8]))
        elif words[2] in ("direction", "use") and len(words) == 4:
            pin[words[2]] = words[3]
        else:
            raise RingError("%s: cannot read: %s" % (path, line))
    if len(sizes) != 1:
        raise RingError("%s gives %d macro sizes" % (path, len(sizes)))
    return sizes[0], pins


def check_abstract(path, table, faults):
    size, pins = read_abstract(path)
    side = table["ring"]["die_side"]
    half = table["ring"]["bondpad_size"] / 2.0
    if not (close(size[0], side) and close(size[1], side)):
        faults.append("abstract: the size is %s x %s um, the table's die %s um square"
                      % (pad_order.number(size[0]), pad_order.number(size[1]), pad_order.number(side)))
    expected = {}
    for pad in table["pads"]:
        expected.setdefault(pad["signal"], []).append(pad)
    for signal, pads in sorted(expected.items()):
        pin = pins.get(signal)
        if pin is None:
            faults.append("abstract: %s has no pin" % signal)
            continue
        direction, use = ABSTRACT_PINS[pads[0]["direction"]]
        if pin["use"] != use or (direction and pin["direction"] != direction):
            faults.append("abstract: %s is %s %s, the table's pads %s %s"
                          % (signal, pin["direction"], pin["use"], direction or "any direction", use))
        rects = list(pin["rects"])
        for pad in pads:
            box = (pad["bond"][0] - half, pad["bond"][1] - half, pad["bond"][0] + half, pad["bond"][1] + half)
            match = [rect for rect in rects if all(close(a, b) for a, b in zip(rect, box))]
            if match:
                rects.remove(match[0])
            else:
                faults.append("abstract: %s has no shape of pin %s on its bond pad, %s to %s"
                              % (pad["name"], signal, point(box[:2]), point(box[2:])))
        for rect in rects:
            faults.append("abstract: %s has a pin shape %s to %s on no bond pad of the table"
                          % (signal, point(rect[:2]), point(rect[2:])))
    for name in sorted(set(pins) - set(expected)):
        faults.append("abstract: %s carries no pad of the table" % name)
    return len(pins)


# =============================================================================
# Bad copies
# =============================================================================

def placement(text, name):
    match = re.search(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))" % re.escape(name),
                      text, re.M)
    if not match:
        raise RingError("%s is not placed in the DEF" % name)
    return match


def set_placement(text, name, x, y):
    match = placement(text, name)
    return text[:match.start(2)] + "%d %d" % (x, y) + text[match.end(3):]


def set_pin_place(text, signal, old, new, units):
    """Moves the pin of a port that stands at one point of the DEF."""
    pins = re.search(r"^PINS\b.*?^END PINS", text, re.S | re.M)
    if not pins:
        raise RingError("the DEF has no PINS section")
    head = re.search(r"^\s*-\s+%s\s+\+\s+NET\b.*?;" % re.escape(signal), pins.group(0), re.S | re.M)
    if not head:
        raise RingError("the DEF has no pin %s" % signal)
    statement = head.group(0)
    mark = r"(\+\s+(?:FIXED|PLACED)\s+\(\s*)%d\s+%d(\s*\))" % tuple(round(value * units) for value in old)
    moved, count = re.subn(mark, r"\g<1>%d %d\g<2>" % tuple(round(value * units) for value in new), statement)
    if count != 1:
        raise RingError("pin %s has %d places at %s" % (signal, count, point(old)))
    start = pins.start() + head.start()
    return text[:start] + moved + text[start + len(statement):]


def set_pin_rect(lines, signal, old, new, half):
    """Moves the shape of an abstract pin that covers one bond pad."""
    inside, count = False, 0
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", signal]:
            inside = True
        elif inside and words[:2] == ["END", signal]:
            inside = False
        elif inside and words[:1] == ["RECT"] and len(words) == 5:
            values = [float(value) for value in words[1:5]]
            if all(close(a, b) for a, b in zip(values, (old[0] - half, old[1] - half, old[0] + half, old[1] + half))):
                indent = line[:len(line) - len(line.lstrip())]
                box = (new[0] - half, new[1] - half, new[0] + half, new[1] + half)
                lines[index] = "%sRECT  %s ;\n" % (indent, " ".join(pad_order.number(value) for value in box))
                count += 1
    if count != 1:
        raise RingError("pin %s of the abstract has %d shapes at %s" % (signal, count, point(old)))


def write_copy(args, table, moves):
    """Copies of the DEF and the abstract in which each pad of moves, with
    its bond pad and pins, is shifted by its x and y in um."""
    text = Path(args.def_file).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    abstract = Path(args.abstract).read_text().splitlines(keepends=True) if args.abstract else None
    pads = {pad["name"]: pad for pad in table["pads"]}
    plan = []
    for name, (dx, dy) in moves.items():
        if name not in pads:
            raise RingError("%s is not a pad of the table" % name)
        pad = pads[name]
        shapes = {}
        for inst in (name, pad_order.BOND_PREFIX + name):
            match = placement(text, inst)
            shapes[inst] = (int(match.group(2)) + round(dx * units), int(match.group(3)) + round(dy * units))
        plan.append((pad, shapes, (pad["bond"][0] + dx, pad["bond"][1] + dy)))
    for pad, shapes, bond in plan:
        for inst, (x, y) in shapes.items():
            text = set_placement(text, inst, x, y)
        text = set_pin_place(text, pad["signal"], pad["bond"], bond, units)
        if abstract is not None:
            set_pin_rect(abstract, pad["signal"], pad["bond"], bond, table["ring"]["bondpad_size"] / 2.0)
    Path(args.copy_def).write_text(text)
    if abstract is not None:
        Path(args.copy_abstract).write_text("".join(abstract))


def move_shift(table, name, pitches):
    """Shift in die coordinates of a pad moved by pitches along the ring,
    a pitch being its distance to its neighbour on its side."""
    pads = {pad["name"]: pad for pad in table["pads"]}
    if name not in pads:
        raise RingError("%s is not a pad of the table" % name)
    pad = pads[name]
    side = [other for other in table["pads"] if other["side"] == pad["side"]]
    if len(side) < 2:
        raise RingError("%s has no neighbour on its side" % name)
    index = side.index(pad)
    neighbour = side[index + 1] if index + 1 < len(side) else side[index - 1]
    along = pitches * abs(neighbour["position"] - pad["position"])
    return {"west": (0.0, -along), "south": (along, 0.0), "east": (0.0, along), "north": (-along, 0.0)}[pad["side"]]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad ring of a layout and its abstract against the pad table")
    parser.add_argument("--settings", required=True, help="layout settings of the part (Tcl)")
    parser.add_argument("--pads", required=True, help="pad script with the pad order and the pad rule")
    parser.add_argument("--design", required=True, help="design description naming the chip module")
    parser.add_argument("--io-lef", default=pad_table.kit_io_lef(), help="the kit's LEF of the pad cells")
    parser.add_argument("--reference", required=True, help="Baryte-TRK's pad order document")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--abstract", help="hand-off abstract (LEF) of the same layout")
    parser.add_argument("--lef", action="append", help="LEF views of the pad and bond pad cells of the DEF")
    parser.add_argument("--move", nargs=2, metavar=("PAD", "PITCHES"), help="write a copy with one pad moved")
    parser.add_argument("--swap", nargs=2, metavar="PAD", help="write a copy with two pads swapped")
    parser.add_argument("--copy-def", help="DEF copy written by --move or --swap")
    parser.add_argument("--copy-abstract", help="abstract copy written by --move or --swap")
    args = parser.parse_args()

    try:
        table = pad_table.derive(args.settings, args.pads, args.design, args.io_lef)
        if args.move or args.swap:
            if not args.copy_def or bool(args.abstract) != bool(args.copy_abstract):
                raise RingError("a copy needs --copy-def, and --copy-abstract with --abstract")
            pads = {pad["name"]: pad for pad in table["pads"]}
            if args.move:
                moves = {args.move[0]: move_shift(table, args.move[0], float(args.move[1]))}
            else:
                first, second = (pads.get(name) for name in args.swap)
                if first is None or second is None or first is second:
                    raise RingError("%s are not two pads of the table" % " and ".join(args.swap))
                shift = (second["bond"][0] - first["bond"][0], second["bond"][1] - first["bond"][1])
                moves = {first["name"]: shift, second["name"]: (-shift[0], -shift[1])}
            write_copy(args, table, moves)
            print("pad_ring: %s %s in %s%s" % (" and ".join(moves), "moved" if args.move else "swapped", args.copy_def,
                                              " and %s" % args.copy_abstract if args.abstract else ""))
            return 0
        reference = read_pad_document(args.reference)
        design = pad_order.read_def(args.def_file)
        masters = {component["master"] for component in design["components"].values()}
        sizes = pad_order.read_sizes(args.lef or pad_order.default_lefs(), masters)
        faults = []
        check_table(table["pads"], reference, faults)
        placed = check_def(design, sizes, table, faults)
        pins = check_abstract(args.abstract, table, faults) if args.abstract else None
    except (OSError, ValueError, KeyError, IndexError, AttributeError, RingError, pad_table.TableError,
            pad_order.PadError) as error:
        print("pad_ring: FAIL, cannot check: %s" % error)
        return 1

    figures = {figure["side"]: figure for figure in table["figures"]}
    print("pad_ring: table of the %s um die of %s, %d pads in Baryte-TRK's order (%s)"
          % (pad_order.number(table["ring"]["die_side"]), args.settings, len(table["pads"]), args.reference))
    print("pad_ring: gaps %s um" % ", ".join("%s %s" % (side, pad_order.number(figures[side]["gap"]))
                                              for side in pad_order.SIDES))
    print("pad_ring: %d pads in %s" % (placed, args.def_file))
    print("pad_ring: %s" % ("%d pins in %s" % (pins, args.abstract) if args.abstract else
                            "the abstract is not checked, none was given"))
    for fault in faults:
        print("FAULT " + fault)
    if faults:
        print("pad_ring: FAIL, %d faults" % len(faults))
        return 1
    print("pad_ring: PASS, the pads of the DEF%s match the table"
          % (" and the pins of the abstract" if args.abstract else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
