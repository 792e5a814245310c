# =============================================================================
# eco_picture.py : picture of the ECO's spare gates and rerouted nets
# =============================================================================
#
# Run in KLayout: klayout -zz -r scripts/eco_picture.py -rd def=FINAL.def
#   -rd lef="A.lef B.lef" -rd nets=rerouted_nets.txt -rd table=eco.txt
#   -rd output=PICTURE.png
# The cells near the change are drawn as outlines, the spare cells that drive a
# new net filled, and the wires of every rerouted net by layer.

import re
import sys

import pya

# Layer numbers of the picture, not of the kit
CELL_LAYER = 1
SPARE_LAYER = 2
USED_LAYER = 3
WIRE_LAYERS = {"Metal1": 11, "Metal2": 12, "Metal3": 13, "Metal4": 14, "Metal5": 15}
COLOURS = {CELL_LAYER: 0xB0B0B0, SPARE_LAYER: 0x40A040, USED_LAYER: 0xE02020,
           11: 0x4060FF, 12: 0x2080FF, 13: 0xFF8000, 14: 0xA000C0, 15: 0x00A0A0}
MARGIN = 40.0
WIRE_WIDTH = 0.6


def fail(message):
    print(f"eco_picture: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted):
    components = {}
    wires = {}
    section = None
    net = None
    last = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                last = None
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                px = points[-1][0] if x == "*" and points else int(x)
                py = points[-1][1] if y == "*" and points else int(y)
                points.append((px, py))
            if len(points) >= 2:
                wires.setdefault(net, []).append((layer, points))
    return components, wires


def main():
    sizes = read_sizes(lef.split())
    wanted = {line.strip().replace("\\", "") for line in open(nets) if line.strip()}
    components, wires = read_def(globals()["def"], wanted)
    if not components:
        fail("no component read")

    # Cells named in the gate table drive the new nets
    drivers = set()
    for line in open(table):
        words = line.split()
        if len(words) >= 4 and words[1].startswith("eco31_") and words[3].startswith("spare_"):
            drivers.add(words[3])
    if not drivers:
        fail(f"no spare cell in {table}")
    missing = sorted(name for name in drivers if name not in components)
    if missing:
        fail(f"spare cells not in the DEF: {missing[:5]}")

    dbu = 1000.0
    boxes = []
    for name in drivers:
        master, x, y, orient = components[name]
        width, height = sizes[master]
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    left = min(box[0] for box in boxes) - MARGIN
    bottom = min(box[1] for box in boxes) - MARGIN
    right = max(box[2] for box in boxes) + MARGIN
    top = max(box[3] for box in boxes) + MARGIN

    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("eco")
    indices = {number: layout.layer(number, 0) for number in COLOURS}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0 = x / dbu, y / dbu
        if x0 + width < left or x0 > right or y0 + height < bottom or y0 > top:
            continue
        box = pya.DBox(x0, y0, x0 + width, y0 + height)
        if name in drivers:
            layer = USED_LAYER
        elif name.startswith("spare_"):
            layer = SPARE_LAYER
        else:
            layer = CELL_LAYER
        cell.shapes(indices[layer]).insert(box)
    for net_wires in wires.values():
        for layer, points in net_wires:
            path = pya.DPath([pya.DPoint(px / dbu, py / dbu) for px, py in points], WIRE_WIDTH)
            cell.shapes(indices[WIRE_LAYERS[layer]]).insert(path)

    view = pya.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
    for number, colour in COLOURS.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if number in (USED_LAYER,) or number >= 11 else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(pya.DBox(left, bottom, right, top))
    width = 1000
    height = max(400, int(width * (top - bottom) / (right - left)))
    view.save_image(output, width, height)
    print(f"eco_picture: {len(drivers)} spare cells, {len(wires)} nets with wires, "
          f"area {left:.0f},{bottom:.0f} to {right:.0f},{top:.0f} um, {output}")


main()
