#!/usr/bin/env python3
# =============================================================================
# pad_table.py : pad ring table from the die side and the pad rule
# =============================================================================
"""Each pad's side, place in the ring, position and bond pad centre, worked
out from the die side and ring figures of a part's settings, the pad order of
the pad script and the widths of the kit's pad cells, with the arithmetic of
the pad script. The pad cells and their ports come from the chip module of
the part's design description. The table is written in the form of the pad
order document."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import pad_order
from check_floorplan import read_settings

# Statements of the pad script whose arithmetic the table repeats. The table
# is refused if the script no longer holds one of them.
PAD_RULE = [
    "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
    "-offset [expr {$bondpad_size + $seal_ring_offset}]",
    "set row_length [expr {[to_um [$die dx]] - 2.0 * ($bondpad_size + $seal_ring_offset + $pad_length)}]",
    "set gap [expr {floor(($row_length - $pad_width) / ($count + 1))}]",
    "if {$gap < 1.0} {",
    "set start [expr {floor(($row_length - $pad_width - ($count - 1) * $gap) / 2.0)}]",
    "set names [lreverse $names]",
    "set position [expr {$bondpad_size + $seal_ring_offset + $pad_length + $start}]",
    "place_pad -row $row -location $position $name",
    "set position [expr {$position + [to_um [[[find_inst $name] getMaster] getWidth]] + $gap}]",
]
BOND_RULE = re.compile(r"place_bondpad -bond \$bondpad_cell -offset \[list (-?[\d.]+) \[expr \{-\$bondpad_size\}\]\] "
                       r"\$pad_cells")
RING_FIGURES = ("die_side", "pad_length", "bondpad_size", "seal_ring_offset", "bondpad_cell")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}
SUPPLY_DIRECTIONS = {"VDD": "power", "IOVDD": "power", "VSS": "ground", "IOVSS": "ground"}


class TableError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def flat(text):
    """Tcl text with continued lines joined and spaces collapsed."""
    return " ".join(text.replace("\\\n", " ").split())


def read_pad_script(path):
    """Pad order per side, the sides placed from their far end, and the bond
    pad offset along the pad cell."""
    text = Path(path).read_text()
    script = flat(text)
    for statement in PAD_RULE:
        if statement not in script:
            raise TableError("%s no longer holds the pad rule statement: %s" % (path, statement))
    bond = BOND_RULE.search(script)
    if not bond:
        raise TableError("%s places no bond pads in the way the table assumes" % path)
    sides = pad_order.read_planned_sides(path)
    descending = re.search(r"set\s+pad_descending\s+\{([^}]*)\}", text)
    if not descending:
        raise TableError("%s has no pad_descending" % path)
    words = descending.group(1).split()
    order = dict(zip(words[0::2], words[1::2]))
    if set(sides) != set(pad_order.SIDES) or set(order) != set(pad_order.SIDES) or len(words) != 8:
        raise TableError("%s does not give the pads and direction of each of the four sides" % path)
    names = [name for side in pad_order.SIDES for name in sides[side]]
    if len(names) != len(set(names)):
        raise TableError("%s lists a pad twice" % path)
    return sides, {side: value == "1" for side, value in order.items()}, float(bond.group(1))


def read_ring(settings_path):
    """Die side and ring figures of a part's settings."""
    settings = read_settings(settings_path)
    missing = [name for name in RING_FIGURES if name not in settings]
    if missing:
        raise TableError("%s sets no %s" % (settings_path, ", ".join(missing)))
    try:
        ring = {name: float(settings[name]) for name in RING_FIGURES if name != "bondpad_cell"}
    except ValueError as error:
        raise TableError("%s: %s" % (settings_path, error))
    ring["bondpad_cell"] = settings["bondpad_cell"]
    # The kit has no view of the bond pad, whose name gives its size
    size = re.fullmatch(r"bondpad_(\d+)x(\d+)", ring["bondpad_cell"])
    if not size or float(size.group(1)) != ring["bondpad_size"] or float(size.group(2)) != ring["bondpad_size"]:
        raise TableError("%s: bond pad %s is not %s um square" % (settings_path, ring["bondpad_cell"],
                                                                  pad_order.number(ring["bondpad_size"])))
    return ring


def read_chip(design_path):
    """Pad cell and port of each pad instance of the chip module, and the
    direction of each port."""
    design = json.loads(Path(design_path).read_text())
    top = design.get("top")
    if not top:
        raise TableError("%s names no top module" % design_path)
    found = []
    for name in design.get("files", []):
        text = Path(name).read_text()
        match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % re.escape(top), text, re.S | re.M)
        if match:
            found.append((name, match.group(1)))
    if len(found) != 1:
        raise TableError("%d files of %s hold module %s" % (len(found), design_path, top))
    path, body = found[0]
    if re.search(r"`\w+", body):
        raise TableError("module %s in %s holds compiler directives, which the table does not follow" % (top, path))
    body = re.sub(r"//[^\n]*", "", body)
    header = body[:body.index(";")]
    ports = {name: DIRECTIONS[kind] for kind, name in
             re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)}
    pads = {}
    for cell, name, connections in re.findall(r"\b(sg13g2_IOPad\w+)\s+(\w+)\s*\(([^;]*)\)\s*;", body):
        port = re.search(r"\.pad\s*\(\s*([^()\s]+)\s*\)", connections)
        if cell in pad_order.SUPPLY_NETS:
            signal = pad_order.SUPPLY_NETS[cell]
            direction = SUPPLY_DIRECTIONS[signal]
        elif port and re.match(r"\w+", port.group(1)).group(0) in ports:
            signal = port.group(1)
            direction = ports[re.match(r"\w+", signal).group(0)]
        else:
            raise TableError("pad %s of %s joins no port" % (name, path))
        if name in pads:
            raise TableError("%s holds pad %s twice" % (path, name))
        pads[name] = {"master": cell, "signal": signal, "direction": direction}
    if not pads:
        raise TableError("module %s in %s has no pads" % (top, path))
    return pads


def kit_io_lef():
    return str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")


# =============================================================================
# Table
# =============================================================================

def derive(settings_path, pads_path, design_path, lef_path):
    """The pads of the ring with the pad script's arithmetic, numbered as in
    the pad order document, and each side's figures."""
    ring = read_ring(settings_path)
    sides, descending, bond_offset = read_pad_script(pads_path)
    chip = read_chip(design_path)
    planned = {name for names in sides.values() for name in names}
    if planned != set(chip):
        raise TableError("pads of the pad script and of the chip module differ: %s"
                         % ", ".join(sorted(planned ^ set(chip))))
    sizes = pad_order.read_sizes([lef_path], {pad["master"] for pad in chip.values()})

    die = ring["die_side"]
    bond = ring["bondpad_size"]
    edge = ring["bondpad_size"] + ring["seal_ring_offset"]
    corner = edge + ring["pad_length"]
    row_length = die - 2.0 * corner
    box = (0.0, 0.0, die, die)
    pads, figures = [], []
    for side in pad_order.SIDES:
        names = sides[side]
        count = len(names)
        widths = [sizes[chip[name]["master"]][0] for name in names]
        for name in names:
            width, height = sizes[chip[name]["master"]]
            if abs(height - ring["pad_length"]) > 1e-9:
                raise TableError("%s is %s um long, the settings' pad_length %s" % (
                    chip[name]["master"], pad_order.number(height), pad_order.number(ring["pad_length"])))
            if abs(bond_offset + bond / 2.0 - width / 2.0) > 1e-9:
                raise TableError("the bond pad of %s is not centred on its %s um pad cell"
                                 % (name, pad_order.number(width)))
        pad_width = sum(widths)
        gap = math.floor((row_length - pad_width) / (count + 1))
        if gap < 1.0:
            raise TableError("the %s side needs %.1f um between the corners and has %.1f"
                             % (side, pad_width + count + 1, row_length))
        start = math.floor((row_length - pad_width - (count - 1) * gap) / 2.0)
        figures.append({"side": side, "count": count, "pad_width": pad_width, "gap": gap, "start": start,
                        "need": pad_width + count + 1})
        order = list(reversed(names)) if descending[side] else list(names)
        position = corner + start
        for name in order:
            width = sizes[chip[name]["master"]][0]
            along = position + width / 2.0
            half = ring["pad_length"] / 2.0
            across = {"west": corner - half, "south": corner - half,
                      "east": die - corner + half, "north": die - corner + half}[side]
            bond_across = {"west": edge - bond / 2.0, "south": edge - bond / 2.0,
                           "east": die - edge + bond / 2.0, "north": die - edge + bond / 2.0}[side]
            if side in ("west", "east"):
                centre, bond_centre = (across, along), (bond_across, along)
            else:
                centre, bond_centre = (along, across), (along, bond_across)
            pads.append(dict(chip[name], name=name, side=side, bond=bond_centre, bond_master=ring["bondpad_cell"],
                             position=pad_order.ring_position(side, centre, box)))
            position += width + gap
    pads.sort(key=lambda pad: (pad_order.SIDES.index(pad["side"]), pad["position"]))
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    pad_order.assign_supplies(pads, box)
    sizes[ring["bondpad_cell"]] = (bond, bond)
    return {"pads": pads, "die": box, "sizes": sizes, "ring": ring, "figures": figures,
            "row_length": row_length, "corner": corner}


def summary(table):
    ring = table["ring"]
    lines = ["pad_table: die %s um, corners end %s um from the die edge, %s um between them"
             % (pad_order.number(ring["die_side"]), pad_order.number(table["corner"]),
                pad_order.number(table["row_length"]))]
    for figure in table["figures"]:
        placed = [pad for pad in table["pads"] if pad["side"] == figure["side"]]
        pitches = [round(b["position"] - a["position"], 3) for a, b in zip(placed, placed[1:])]
        pitch = pad_order.number(min(pitches)) if min(pitches) == max(pitches) else \
            "%s to %s" % (pad_order.number(min(pitches)), pad_order.number(max(pitches)))
        lines.append("pad_table: %-5s %2d pads, %s um of pads, gap %s um, start %s um, pitch %s um"
                     % (figure["side"], figure["count"], pad_order.number(figure["pad_width"]),
                        pad_order.number(figure["gap"]), pad_order.number(figure["start"]), pitch))
    widest = max(table["figures"], key=lambda figure: figure["need"])
    lines.append("pad_table: the rule needs a die of at least %s um, for the %s side"
                 % (pad_order.number(widest["need"] + 2.0 * table["corner"]), widest["side"]))
    return lines


def body(lines):
    """Lines from the title on, after the comment lines that name the file
    and its generator."""
    index = 0
    while index < len(lines) and (lines[index].startswith("..") or not lines[index].strip()):
        index += 1
    return index, lines[index:]


def compare(text, path):
    """Differences between a table and a document from the title on."""
    first, ours = body(text.splitlines())
    other_first, theirs = body(Path(path).read_text().splitlines())
    if not theirs:
        return ["%s has no title" % path], 0
    faults = []
    for index in range(max(len(ours), len(theirs))):
        mine = ours[index] if index < len(ours) else "(no line)"
        other = theirs[index] if index < len(theirs) else "(no line)"
        if mine != other:
            faults.append("line %d: table '%s', document line %d '%s'"
                          % (first + index + 1, mine, other_first + index + 1, other))
    return faults, len(theirs)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad ring table from the die side and the pad rule")
    parser.add_argument("--settings", required=True, help="layout settings of the part (Tcl)")
    parser.add_argument("--pads", required=True, help="pad script with the pad order and the pad rule")
    parser.add_argument("--design", required=True, help="design description naming the chip module")
    parser.add_argument("--lef", default=kit_io_lef(), help="the kit's LEF of the pad cells")
    parser.add_argument("--part", default="Baryte-TRK", help="name of the part in the table")
    parser.add_argument("--output", help="table to write, in the form of the pad order document")
    parser.add_argument("--compare", help="pad order document that the table must equal from the title on")
    args = parser.parse_args()

    try:
        table = derive(args.settings, args.pads, args.design, args.lef)
        text = pad_order.document(table["pads"], table["die"], table["sizes"],
                                  "the die side and ring figures of %s" % args.settings, part=args.part,
                                  name=Path(args.output).name if args.output else "pad_table.rst",
                                  generator="scripts/pad_table.py", target="make pad-table")
        faults, compared = compare(text, args.compare) if args.compare else ([], 0)
    except (OSError, ValueError, KeyError, TableError, pad_order.PadError) as error:
        print("pad_table: %s" % error)
        return 1
    if not args.output and not args.compare:
        sys.stdout.write(text)
        return 0
    if args.output:
        Path(args.output).write_text(text)
    for line in summary(table):
        print(line)
    if args.output:
        print("pad_table: %d pads written to %s" % (len(table["pads"]), args.output))
    if args.compare:
        for fault in faults:
            print("FAULT %s" % fault)
        print("pad_table: %s, the table of %s %s %s from the title on (%d lines), the lines naming the file and "
              "its generator aside" % ("FAIL" if faults else "PASS", args.settings,
                                       "differs from" if faults else "equals", args.compare, compared))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
