# =============================================================================
# gds.py : final GDS from the DEF, cell layouts, seal ring and fill
# =============================================================================
#
# Run as: klayout -zz -r flow/gds.py -rd design_def=FINAL.def -rd seal=SEAL.gds
#         -rd report=DENSITY.txt -rd output=FINAL.gds

import os
import sys

import pya

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Cell layouts, and their abstracts for reading the DEF
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name)
             for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
CELL_GDS = [os.path.join(PLATFORM, "gds", name)
            for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]

# Cells of the SRAM layouts that hold no shapes of their own
EMPTY_CELLS = ("RM_IHPSG13_2P_BITKIT_16x2_", "RM_IHPSG13_1P_BITKIT_16x2_")

# Fill on a fixed pattern, per layer: drawn layer, shape width and height, step
# in x and y, shapes that it keeps away from (layer, datatype, space) and what
# it stays off: "cells" (every cell, for device layers), "macros" (SRAMs and
# pads) or "pads". Sizes and spaces follow the kit's fill rules (AFil, GFil,
# MFil, TM1Fil, TM2Fil). Metal2 to Metal5 take strips instead (below).
TRANS_KEEP = [(26, 0, 1.0)]
FILL = [
    ("Activ",      1, 3.4,  3.4,  5.0,  5.0,
     [(1, 0, 1.0), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (46, 21, 1.5), (26, 0, 1.0)], "cells"),
    ("Metal1",     8, 5.0,  2.0,  6.2,  3.2, [(8, 0, 1.0)] + TRANS_KEEP, "macros"),
    ("TopMetal1", 126, 5.0, 10.0,  8.0, 13.0, [(126, 0, 3.0)], "pads"),
    ("TopMetal2", 134, 5.0, 10.0,  8.0, 13.0, [(134, 0, 3.0)], "pads"),
]

# GatPoly fill covers each Activ fill square, reaching 0.2 um beyond its
# edges, since the extra rules ask an end cap of 0.18 um wherever GatPoly fill
# meets Activ fill (GFil.j). A grid of its own had crossed the squares edge on
# edge, 92,513 times on the first 4.0 GDS.
GATPOLY_FILL = (5, 0.2)

# Strip fill, per layer: drawn layer, routing direction, space to wires and
# what it stays off. Metal2 stays off the SRAMs only and fills the pad ring
# too, since the pads and pad fillers carry little or no Metal2. Wires keep
# 0.43 um (the rule is 0.42) as a margin for slanted edges in the pads.
STRIP_FILL = [
    ("Metal2", 10, "vertical",   0.43, "srams"),
    ("Metal3", 30, "horizontal", 0.43, "macros"),
    ("Metal4", 50, "vertical",   0.43, "macros"),
    ("Metal5", 67, "horizontal", 0.43, "pads"),
]

# Strip passes: least and most width across the wires, length along them,
# row step and origin, and space between strips of a row. The first pass lays
# 2 x 5 um blocks over open ground at about 50% density. Its gaps of 1.2 um
# are too narrow for later strips, which keeps Metal3 to Metal5 under the
# 60% global limit. The later passes fill the room left between wires, each
# strip as wide as its gap allows, 0.6 um from other strips.
STRIP_PASSES = [
    (2.0, 2.0, 5.0, 6.2, 0.0, 1.2),
    (1.0, 5.0, 5.0, 5.6, 0.0, 0.6),
    (1.0, 5.0, 5.0, 5.6, 2.8, 0.6),
    (1.0, 5.0, 2.0, 2.6, 0.0, 0.6),
    (1.0, 5.0, 2.0, 2.6, 1.3, 0.6),
    (1.0, 5.0, 1.0, 1.6, 0.0, 0.6),
    (1.0, 5.0, 1.0, 1.6, 0.8, 0.6),
]
STRIP_SPACE = 0.6
GRID = 5
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
EDGE_SEAL = (39, 0)
SEAL_KEEP = 10.0


def um(value):
    return int(round(value * 1000))


def read_design(design_def):
    """DEF through the LEF abstracts, then every cell from its layout."""
    tech = pya.Technology()
    tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    srams = sorted({line.split()[2] for line in open(design_def)
                    if line.lstrip().startswith("- ") and "RM_IHPSG13_" in line})
    config.lef_files = [TECH_LEF] + CELL_LEFS + [os.path.join(SRAM_DIR, "lef", m + ".lef") for m in srams]
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(design_def, options)
    top = layout.top_cell()
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for cell in abstracts:
        cell.clear()
    for gds in CELL_GDS + [os.path.join(SRAM_DIR, "gds", m + ".gds") for m in srams]:
        layout.read(gds)

    # Library cells that the design does not use go, with their own trees
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = [cell.name for cell in abstracts
               if cell.is_empty() and not cell.name.startswith(EMPTY_CELLS)]
    if missing:
        raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), missing[0]))
    return layout, top


def add_seal_ring(layout, top, seal_file):
    """Seal ring shapes go flat into the top cell."""
    seal = pya.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        region = pya.Region(seal_top.begin_shapes_rec(index))
        if not region.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(region)


def layer_region(layout, top, layer, datatype=0, skip=()):
    """Shapes of a layer, flat, leaving out the insides of the cells named."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for pattern in skip:
        shapes.unselect_cells(pattern)
    return pya.Region(shapes)


def layer_area(layout, top, layer):
    """Drawn and fill area of a layer, cell by cell, without flattening. Shapes
    that overlap inside or across cells count more than once."""
    totals = {}
    for cell_index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(cell_index)
        area = 0
        for datatype in (0, FILL_DATATYPE):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                area += pya.Region(cell.shapes(index)).merged().area()
        totals[cell_index] = area
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in counts:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[cell_index] * instance.size()
    return sum(totals[index] * counts.get(index, 0) for index in totals)


def fill_layer(layout, top, area, blocked, skip, name, layer, width, height, step_x, step_y, keeps):
    """Rectangles on a grid over the area, clear of the shapes named. Cells
    that the fill stays off need not be searched for shapes."""
    keep_out = blocked.dup()
    if skip is not None:
        keep_out += layer_region(layout, top, layer, NO_FILL_DATATYPE, skip)
    for keep_layer, keep_datatype, space in keeps:
        if skip is None:
            index = layout.find_layer(keep_layer, keep_datatype)
            shapes = pya.Region() if index is None else pya.Region(top.shapes(index))
        else:
            shapes = layer_region(layout, top, keep_layer, keep_datatype, skip)
        keep_out += shapes.sized(um(space))
    region = (area - keep_out).merged()

    fill_cell = layout.create_cell("FILL_" + name)
    shape = pya.Box(0, 0, um(width), um(height))
    fill_cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(shape)
    top.fill_region(region, fill_cell.cell_index(), pya.Box(0, 0, um(step_x), um(step_y)),
                    pya.Point(0, 0))

    # Fill goes flat into the top cell, which keeps the cell list the database's
    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            for transform in instance.cell_inst.each_trans():
                shapes.insert(shape.transformed(transform))
                count += 1
            instance.delete()
    fill_cell.delete()
    return count


def strip_row(room, least, most, length, step, origin, space):
    """Vertical strips in rows at a fixed step, in database units. Each gap
    of a row takes strips from least to most wide, as many as fit."""
    # Lower left corners where a strip of the least width fits. The mode
    # argument is needed, since sized(dx, dy) alone reads dy as the mode.
    anchors = room.sized(-least // 2, -length // 2, 2).moved(pya.Vector(-least // 2, -length // 2))
    if anchors.is_empty():
        return pya.Region()

    # Rows cut the anchors into gaps
    bounds = anchors.bbox()
    first = (bounds.bottom - origin) // step
    last = (bounds.top - origin) // step + 1
    rows = pya.Region([pya.Box(bounds.left, origin + row * step, bounds.right, origin + row * step + 1)
                       for row in range(first, last + 1)])

    strips = []
    for gap in (anchors & rows).each():
        box = gap.bbox()
        left = -(-box.left // GRID) * GRID
        room_across = (box.right - left) // GRID * GRID + least
        if room_across < least:
            continue
        count = min(-(-(room_across + space) // (most + space)), (room_across + space) // (least + space))
        width = min(most, (room_across - (count - 1) * space) // count // GRID * GRID)
        for index in range(count):
            x = left + index * (width + space)
            strips.append(pya.Box(x, box.bottom, x + width, box.bottom + length))

    # Strips that cross a slanted edge of the room go. Region.inside() is far
    # slower here, since the room is one polygon with millions of holes.
    strips = pya.Region(strips)
    crossing = strips & (pya.Region(strips.bbox()) - room)
    return strips - strips.interacting(crossing)


def fill_strips(layout, top, area, blocked, skip, layer, direction, wire_space):
    """Strips along the routing direction, pass by pass, each in the room that
    the earlier passes left. Horizontal layers are mirrored at 45 degrees so
    that their rows run across the wires too."""
    keep_out = blocked.dup()
    keep_out += layer_region(layout, top, layer, NO_FILL_DATATYPE, skip)
    keep_out += layer_region(layout, top, layer, 0, skip).sized(um(wire_space))
    for keep_layer, keep_datatype, space in TRANS_KEEP:
        keep_out += layer_region(layout, top, keep_layer, keep_datatype, skip).sized(um(space))
    mirror = pya.Trans(pya.Trans.M45) if direction == "horizontal" else pya.Trans()
    room = (area - keep_out).merged().transformed(mirror)

    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    count = 0
    for least, most, length, step, origin, space in STRIP_PASSES:
        strips = strip_row(room, um(least), um(most), um(length), um(step), um(origin), um(space))
        shapes.insert(strips.transformed(mirror.inverted()))
        count += strips.count()
        room -= strips.sized(um(STRIP_SPACE))
    return count


def main():
    layout, top = read_design(design_def)
    add_seal_ring(layout, top, seal)

    # Fill stays inside the seal ring
    ring = layer_region(layout, top, *EDGE_SEAL).merged()
    if ring.is_empty():
        raise RuntimeError("no seal ring on layer %d/%d" % EDGE_SEAL)
    area = ring.holes().sized(-um(SEAL_KEEP))

    # Device layers stay off every cell, so only the top's own shapes, the
    # fill of an earlier layer, can be near them
    pads = ["sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*"]
    srams = ["RM_IHPSG13_*"]
    skips = {"cells": None, "macros": pads + srams, "pads": pads, "srams": srams}
    blocked = {key: pya.Region() for key in skips}
    # The DEF's vias come in as cells of their own, which block nothing
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA"):
            continue
        box = pya.Region(instance.bbox())
        blocked["cells"] += box.sized(um(1.6))
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            blocked["pads"] += box.sized(um(3.0))
            blocked["macros"] += box.sized(um(3.0))
        elif name.startswith("RM_IHPSG13_"):
            blocked["macros"] += box.sized(um(1.0))
            blocked["srams"] += box.sized(um(1.0))
    for key in blocked:
        blocked[key].merge()

    layers = {}
    for name, layer, width, height, step_x, step_y, keeps, stays_off in FILL:
        count = fill_layer(layout, top, area, blocked[stays_off], skips[stays_off], name, layer,
                           width, height, step_x, step_y, keeps)
        layers[layer] = (name, count)
        print("fill: %s %d shapes" % (name, count), flush=True)
        if name == "Activ":
            gate_layer, cap = GATPOLY_FILL
            squares = pya.Region(top.shapes(layout.layer(layer, FILL_DATATYPE)))
            shapes = top.shapes(layout.layer(gate_layer, FILL_DATATYPE))
            for polygon in squares.sized(um(cap)).each():
                shapes.insert(polygon)
            layers[gate_layer] = ("GatPoly", squares.count())
            print("fill: GatPoly %d shapes over the Activ fill" % squares.count(), flush=True)
    for name, layer, direction, wire_space, stays_off in STRIP_FILL:
        count = fill_strips(layout, top, area, blocked[stays_off], skips[stays_off], layer, direction, wire_space)
        layers[layer] = (name, count)
        print("fill: %s %d strips" % (name, count), flush=True)

    # Density over the die, drawing and fill together
    die_area = top.bbox().area()
    with open(report, "w") as out:
        out.write("Density over the die, with overlaps inside cells counted twice\n")
        out.write("%-10s %10s %10s\n" % ("layer", "fill", "density %"))
        for layer, (name, count) in sorted(layers.items()):
            density = 100.0 * layer_area(layout, top, layer) / die_area
            out.write("%-10s %10d %10.1f\n" % (name, count, density))

    layout.write(output)


main()
