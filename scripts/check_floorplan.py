#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan targets of the placed chip
# =============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

# Targets
UTILIZATION              = 0.53
UTILIZATION_TOLERANCE    = 0.005
# Core centre relative to the die centre
CORE_OFFSET_UM           = (0.0, 0.0)
# Core ring space, pad cell, bond pad and seal ring offset
CORE_MARGIN_MIN_UM       = 60.0 + 180.0 + 70.0 + 70.0
KEEPOUT_UM               = 300.0
KEEPOUT_LAYERS           = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS            = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
HALO_UM                  = 40.0
# Row pieces narrower than this are dropped by the floorplan's row cutting
ROW_PIECE_MIN_UM         = 10.0
PIN_CHANNEL_UM           = 100.0
READ_CONE_DEPTH          = 6
READ_REGISTER_REACH_UM   = 150.0
SCAN_CHAINS              = 8
SCAN_FANOUT              = 8
SYNCHRONIZER_FIRST_STAGE = re.compile(r"stage1")

PAD_ORDER = {
    "west": "cmd_out_frame cmd_out_data[7:4] cmd_out_clk cmd_out_data[3:0] IOVDD IOVSS VDD VSS "
            "link_in_data[7:4] link_in_clk link_in_data[3:0] link_in_frame",
    "north": "spi_sclk spi_cs_n spi_mosi spi_miso IOVDD IOVSS VDD VSS VDD VSS rst_n irq",
    "east": "VDD VSS IOVDD IOVSS VDD VSS",
    "south": "scan_in[3:0] scan_out[3:0] test_mode scan_en IOVDD IOVSS VDD clk VSS scan_in[7:4] scan_out[7:4]",
}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
# The pad document numbers the ring counterclockwise from the north end of
# the west side
RING_SIDES               = ["west", "south", "east", "north"]
BOND_PREFIX              = "IO_BOND_"
PAD_TOLERANCE_UM         = 0.001

# Core edges each macro is flush with, and its pin side
MACRO_PLAN = {
    "u_ctx0": {"flush": ["north"], "pins": "south"},
    "u_ctx1": {"flush": ["north"], "pins": "south"},
    "u_ctx2": {"flush": ["east"], "pins": "south"},
    "u_ctx3": {"flush": ["east"], "pins": "north"},
    "u_ctx4": {"flush": ["east"], "pins": "south"},
    "u_win0": {"flush": ["south"], "pins": "north"},
    "u_win1": {"flush": ["south"], "pins": "north"},
    "u_tb0": {"flush": ["west"], "pins": "south"},
    "u_tb1": {"flush": ["west"], "pins": "north"},
}
# Pairs stacked in one column, upper first, with the space between them
MACRO_STACKS = [
    ("u_ctx2", "u_ctx3", PIN_CHANNEL_UM),
    ("u_ctx3", "u_ctx4", HALO_UM),
    ("u_tb0", "u_tb1", PIN_CHANNEL_UM),
    ("u_tb1", "u_win0", PIN_CHANNEL_UM),
]

# Cells through which a chain or the scan enable may pass, input A to X or Y
PASS_MASTERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS    = re.compile(r"sg13g2_inv_\d+$")
# The AND with test mode in front of each scan output pad passes the chain
OUTPUT_GATES = re.compile(r"scan_out_gate_\d+$")
PASS_OUTPUTS = ("X", "Y")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)

    def check(self, condition, message):
        if not condition:
            self.add(message)


# =============================================================================
# Readers
# =============================================================================

def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """Settings of a part, with those of a file that it sources first."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        nested = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
        if nested:
            settings.update(read_settings(Path(path).parent / nested.group(1)))
            continue
        if re.match(r"\s*source\b", line):
            raise ValueError("%s: cannot read the sourced file of: %s" % (path, line.strip()))
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_pad_document(path):
    """Rows of the pad table, keyed by instance."""
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines[:-2]):
        if re.match(r"=+( +=+)+\s*$", line) and lines[index + 1].split()[:1] == ["Pad"]:
            break
    else:
        raise ValueError("%s has no pad table" % path)
    starts = [match.start() for match in re.finditer(r"=+", lines[index])]
    cut = lambda text: [text[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
    header = cut(lines[index + 1])
    rows = {}
    for line in lines[index + 3:]:
        if re.match(r"=+( +=+)+\s*$", line):
            return rows
        row = dict(zip(header, cut(line)))
        rows[row["Instance"]] = {"number": int(row["Pad"]), "side": row["Side"], "position": float(row["Position"]),
                                 "cell": row["Cell"], "signal": row["Signal"], "direction": row["Dir"],
                                 "bond": (float(row["Bond x"]), float(row["Bond y"]))}
    raise ValueError("the pad table of %s does not end" % path)


def read_lef_views(paths):
    """Size and class of each macro, and the layers of each via."""
    masters, vias = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters["site:" + match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2))}
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins_low = None
            if kind and kind.group(1) == "BLOCK":
                pins_low = signal_pins_on_low_edge(body, float(size.group(2)))
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins_low": pins_low}
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1[ \t]*$", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
    return masters, vias


def signal_pins_on_low_edge(body, height):
    """True if every signal pin of a block touches its lower edge."""
    lows = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            lows.append(float(rect.group(2)) <= 0.5 and float(rect.group(4)) < height / 2)
    return bool(lows) and all(lows)


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [part for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"units": 1000.0, "components": {}, "rows": [], "blockages": [], "vias": {},
              "special_shapes": [], "nets": {}, "special_nets": {}, "wires": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups()) if die else None

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append(tuple([match.group(1)] + [int(value) for value in match.groups()[1:]]))

    for statement in statements(section(text, "COMPONENTS")):
        head = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        design["components"][unescape(head[1])] = {
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}

    for statement in statements(section(text, "BLOCKAGES")):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else "OTHER")
        if rect:
            design["blockages"].append((kind, tuple(int(value) for value in rect.groups())))

    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        layers = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)[0]) \
            if "+ LAYERS" in statement else set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
        design["vias"][name] = layers

    for statement in statements(section(text, "SPECIALNETS")):
        design["special_shapes"].extend(routed_shapes(statement))
        head = statement.split("+")[0]
        design["special_nets"][unescape(statement.split()[1])] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    for statement in statements(section(text, "NETS")):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["wires"].extend((name,) + shape for shape in routed_shapes(statement))
    return design


def routed_shapes(statement):
    """Wire segments and vias of a net: (layer or via name, x0, y0, x1, y1)."""
    shapes = []
    for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
        segment = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", segment)
        segment = re.sub(r"\+\s*\w+.*$", " ", segment, flags=re.S)
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        special = len(tokens) > 1 and tokens[1].lstrip("-").isdigit()
        width = int(tokens[1]) if special else 0
        points, previous, patch = [], None, False
        for token in tokens[2 if special else 1:]:
            if patch:
                patch = False
            elif token == "RECT":
                patch = True
            elif token.startswith("("):
                values = token.strip("()").split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
            elif previous is not None:
                shapes.append((token, previous[0], previous[1], previous[0], previous[1]))
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


# =============================================================================
# Geometry
# =============================================================================

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(component, masters, units):
    master = masters[component["master"]]
    width, height = master["width"] * units, master["height"] * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width), component["y"] + round(height))


def rows_box(design):
    boxes = [(x, y, x + count * step_x, y + height)
             for site, x, y, count, _, step_x, _ in design["rows"]
             for height in [design["row_height"]]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_core(path, units):
    """The core area that the floorplan stage reports from its database. The
    rows do not give it where macros and the keep-out fill whole rows."""
    text = Path(path).read_text()
    size = re.search(r"^core\s+([\d.]+) x ([\d.]+) um$", text, re.M)
    origin = re.search(r"^core origin\s+([\d.]+) ([\d.]+) um$", text, re.M)
    if not size or not origin:
        raise ValueError("%s gives no core size and origin" % path)
    x0, y0 = round(float(origin.group(1)) * units), round(float(origin.group(2)) * units)
    return (x0, y0, x0 + round(float(size.group(1)) * units), y0 + round(float(size.group(2)) * units))


def expand_order(order):
    names = []
    for word in order.split():
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            names.extend("u_pad_%s_%d" % (bus.group(1), bit) for bit in range(first, last + step, step))
        elif word in SUPPLY_MASTERS:
            names.append(word)
        else:
            names.append("u_pad_" + word)
    return names


# =============================================================================
# Checks
# =============================================================================

def check_settings(settings, faults):
    faults.check(abs(float(settings.get("core_utilization", 0)) - UTILIZATION) < 1e-6,
                 "settings: core_utilization is %s, target %.2f" % (settings.get("core_utilization"), UTILIZATION))
    faults.check(die_side(settings) is not None, "settings: die_side is %s, not a size" % settings.get("die_side"))
    try:
        offset = [float(value) for value in settings.get("core_offset", "").split()]
    except ValueError:
        offset = []
    faults.check(len(offset) == 2 and all(abs(a - b) < 1e-6 for a, b in zip(offset, CORE_OFFSET_UM)),
                 "settings: core_offset is %s, planned %.2f %.2f" % (settings.get("core_offset"), *CORE_OFFSET_UM))
    for name in ("core_rows", "core_sites"):
        faults.check(re.fullmatch(r"\d+", settings.get(name, "")) is not None,
                     "settings: %s is %s, not a fixed number" % (name, settings.get(name)))
    layers = settings.get("signal_layers", "").split("-")
    faults.check(len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers),
                 "settings: signal_layers %s leave Metal1 to Metal5" % settings.get("signal_layers"))
    faults.check(float(settings.get("macro_halo", 0)) >= HALO_UM, "settings: macro_halo under %.0f um" % HALO_UM)
    faults.check(float(settings.get("pin_channel", 0)) >= PIN_CHANNEL_UM,
                 "settings: pin_channel under %.0f um" % PIN_CHANNEL_UM)
    faults.check(float(settings.get("keepout_size", 0)) == KEEPOUT_UM, "settings: keepout_size is not %.0f um" % KEEPOUT_UM)
    faults.check(int(settings.get("scan_chains", 0)) == SCAN_CHAINS, "settings: scan_chains is not %d" % SCAN_CHAINS)


def check_rows(design, masters, faults, report):
    """Rows lie inside the core and fill it, but where macros with their halos
    and the keep-out leave less than a row piece free."""
    units = design["units"]
    core = design["core"]
    rows = rows_box(design)
    faults.check(rows[0] >= core[0] and rows[1] >= core[1] and rows[2] <= core[2] and rows[3] <= core[3],
                 "rows reach outside the core")
    faults.check(rows[0] == core[0] and rows[1] == core[1] and rows[2] == core[2],
                 "rows start at %.2f %.2f and end at %.2f um, the core at %.2f %.2f and %.2f um"
                 % (rows[0] / units, rows[1] / units, rows[2] / units, core[0] / units, core[1] / units, core[2] / units))
    halo = round(HALO_UM * units)
    keepout = round(KEEPOUT_UM * units)
    blocked = [(core[2] - keepout, core[3] - keepout, core[2], core[3])]
    for component in design["components"].values():
        master = masters.get(component["master"])
        if component["x"] is not None and master is not None and master["class"] == "BLOCK":
            x0, y0, x1, y1 = component_box(component, masters, units)
            blocked.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    missing = 0
    y = rows[3]
    while y + design["row_height"] <= core[3]:
        spans = sorted((max(box[0], core[0]), min(box[2], core[2])) for box in blocked
                       if box[1] < y + design["row_height"] and box[3] > y)
        free, reach = 0, core[0]
        for x0, x1 in spans:
            free += max(0, x0 - reach)
            reach = max(reach, x1)
        free += max(0, core[2] - reach)
        if free >= round(ROW_PIECE_MIN_UM * units):
            faults.add("rows: none at y %.2f um, where %.2f um are free" % (y / units, free / units))
        missing += 1
        y += design["row_height"]
    if missing:
        report.append("rows: the top %d rows of the core are filled by macros, halos and the keep-out" % missing)


def check_utilization(design, masters, faults, report):
    units = design["units"]
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    standard = macro = 0.0
    missing = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["width"] * master["height"]
        if master["class"] == "CORE":
            standard += area
        elif master["class"] == "BLOCK":
            macro += area
    for master in sorted(missing):
        faults.add("utilization: no LEF view of %s" % master)
    utilization = (standard + macro) / core_area
    report.append("standard %.0f um2, macros %.0f um2, utilization %.2f%%" % (standard, macro, 100 * utilization))
    faults.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization %.2f%% at the floorplan, target %.0f%%" % (100 * utilization, 100 * UTILIZATION))


def die_side(settings):
    """The part's die side from its settings, or None."""
    try:
        side = float(settings.get("die_side", ""))
    except ValueError:
        return None
    return side if side > 0 else None


def check_outline(design, settings, faults, report):
    """The square die of the part's settings, and a square core of the
    settings' rows and sites centred in the die."""
    units = design["units"]
    core, die = design["core"], design["die"]
    site_width, row_height = design["site_width"] / units, design["row_height"] / units
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    side = die_side(settings)
    faults.check(side is not None and abs(die_width - side) < 0.001 and abs(die_height - side) < 0.001,
                 "die is %.2f x %.2f um, not the %s um square of the settings"
                 % (die_width, die_height, settings.get("die_side")))

    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    rows, sites = round(height / row_height), round(width / site_width)
    report.append("die %.2f x %.2f um, core %d rows x %d sites, %.2f x %.2f um"
                  % (die_width, die_height, rows, sites, width, height))
    faults.check(abs(width - height) <= site_width + 0.001,
                 "core is %.2f x %.2f um, not square within a site" % (width, height))
    planned = (settings.get("core_rows"), settings.get("core_sites"))
    faults.check(planned == (str(rows), str(sites)),
                 "core has %d rows x %d sites, the settings %s x %s" % (rows, sites, *planned))

    centre = ((core[0] + core[2] - die[0] - die[2]) / 2 / units, (core[1] + core[3] - die[1] - die[3]) / 2 / units)
    report.append("core centre %+.2f %+.2f um from the die centre, planned %+.2f %+.2f" % (*centre, *CORE_OFFSET_UM))
    faults.check(abs(centre[0] - CORE_OFFSET_UM[0]) <= site_width + 0.001
                 and abs(centre[1] - CORE_OFFSET_UM[1]) <= row_height + 0.001,
                 "core centre lies %+.2f %+.2f um from the die centre, planned %+.2f %+.2f within a site and a row"
                 % (*centre, *CORE_OFFSET_UM))

    margins = [(core[0] - die[0]) / units, (core[1] - die[1]) / units, (die[2] - core[2]) / units, (die[3] - core[3]) / units]
    faults.check(min(margins) >= CORE_MARGIN_MIN_UM - 0.001,
                 "core lies %s um inside the die, at least %.0f needed"
                 % (" ".join("%.2f" % margin for margin in margins), CORE_MARGIN_MIN_UM))


def check_keepout(design, masters, vias, faults, stage):
    units = design["units"]
    core = design["core"]
    size = round(KEEPOUT_UM * units)
    box = (core[2] - size, core[3] - size, core[2], core[3])
    blocked = {kind for kind, rect in design["blockages"] if covers(rect, box)}
    for kind in ["PLACEMENT"] + KEEPOUT_LAYERS:
        faults.check(kind in blocked, "%s: keep-out has no %s blockage" % (stage, kind.lower()))
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] not in masters:
            continue
        if overlaps(component_box(component, masters, units), box):
            faults.add("%s: %s (%s) lies in the keep-out" % (stage, name, component["master"]))
    for row in design["rows"]:
        site, x, y, count, _, step_x, _ = row
        if overlaps((x, y, x + count * step_x, y + design["row_height"]), box):
            faults.add("%s: a row at y %.2f reaches into the keep-out" % (stage, y / units))
            break
    shapes = [("special", *shape) for shape in design["special_shapes"]] + list(design["wires"])
    for net, layer, x0, y0, x1, y1 in shapes:
        layers = {layer} if layer not in vias and layer not in design["vias"] else \
            design["vias"].get(layer, vias.get(layer, set()))
        if layers & set(KEEPOUT_LAYERS) and overlaps((x0, y0, x1 + (x0 == x1), y1 + (y0 == y1)), box):
            faults.add("%s: %s shape of %s in the keep-out at %.2f %.2f" % (stage, layer, net, x0 / units, y0 / units))
            break


def check_pads(design, faults):
    die = design["die"]
    sides = {side: [] for side in PAD_ORDER}
    for name, component in design["components"].items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        if component["x"] is None:
            faults.add("pads: %s is not placed" % name)
            continue
        x, y = component["x"], component["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        sides[side].append((along, name, component["master"]))
    for side, order in PAD_ORDER.items():
        descending = side in ("west", "east")
        placed = sorted(sides[side], reverse=descending)
        expected = expand_order(order)
        got = []
        for _, name, master in placed:
            supply = [kind for kind, cell in SUPPLY_MASTERS.items() if cell == master]
            got.append(supply[0] if supply else name)
        if got != expected:
            faults.add("pads: %s side holds %s, planned %s" % (side, " ".join(got), " ".join(expected)))


def check_pad_document(design, masters, document, faults, report):
    """Every pad where the pad document puts it: side, place in the ring,
    position, cell, signal and bond pad."""
    units = design["units"]
    die = [value / units for value in design["die"]]
    connections = dict(design["special_nets"])
    connections.update(design["nets"])
    pad_net = {inst: net for net, pins in connections.items() for inst, pin in pins if pin == "pad"}
    placed = []
    for name, component in design["components"].items():
        if not component["master"].startswith("sg13g2_IOPad") or component["x"] is None:
            continue
        box = [value / units for value in component_box(component, masters, units)]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        position = {"west": die[3] - y, "south": x - die[0], "east": y - die[1], "north": die[2] - x}[side]
        bond = design["components"].get(BOND_PREFIX + name)
        bond_centre = None
        if bond is not None and bond["x"] is not None:
            bond_box = [value / units for value in component_box(bond, masters, units)]
            bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        supply = [kind for kind, cell in SUPPLY_MASTERS.items() if cell == component["master"]]
        signal = supply[0] if supply else pad_net.get(name)
        placed.append((RING_SIDES.index(side), position, name, side, component["master"], signal, bond_centre))
    placed.sort()

    close = lambda a, b: abs(a - b) <= PAD_TOLERANCE_UM
    for number, (_, position, name, side, master, signal, bond) in enumerate(placed, 1):
        row = document.get(name)
        if row is None:
            faults.add("pad order: %s is not in the pad document" % name)
            continue
        if row["number"] != number or row["side"] != side or not close(row["position"], position):
            faults.add("pad order: %s is pad %d on the %s side at %.3f um, the document has pad %d on the %s side at %.3f um"
                       % (name, number, side, position, row["number"], row["side"], row["position"]))
        faults.check(row["cell"] == master, "pad order: %s is %s, the document has %s" % (name, master, row["cell"]))
        faults.check(row["signal"] == signal, "pad order: %s carries %s, the document has %s" % (name, signal, row["signal"]))
        faults.check(bond is not None and close(bond[0], row["bond"][0]) and close(bond[1], row["bond"][1]),
                     "pad order: the bond pad of %s is not at %.3f %.3f" % (name, *row["bond"]))
    for name in sorted(set(document) - {entry[2] for entry in placed}):
        faults.add("pad order: %s of the pad document is not placed" % name)
    report.append("pad order: %d pads placed, %d in the pad document" % (len(placed), len(document)))


def check_supply_fillers(design, masters, faults):
    """Supply pads never abut: a filler or a signal pad stands between them."""
    units = design["units"]
    supplies = set(SUPPLY_MASTERS.values())
    boxes = [(component_box(component, masters, units), name)
             for name, component in design["components"].items()
             if component["master"] in supplies and component["x"] is not None]
    for index, (box, name) in enumerate(boxes):
        for other, other_name in boxes[index + 1:]:
            touching = (box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3])
            if touching:
                faults.add("pads: supply pads %s and %s abut" % (name, other_name))


def find_macros(design, masters):
    found = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        for level in MACRO_PLAN:
            if re.search(r"(^|[./])%s([./]|$)" % re.escape(level), name):
                found.setdefault(level, []).append(name)
    return found


def check_macros(design, masters, faults, report):
    units = design["units"]
    core = design["core"]
    found = find_macros(design, masters)
    boxes = {}
    for level, plan in MACRO_PLAN.items():
        names = found.get(level, [])
        if len(names) != 1:
            faults.add("macros: %d SRAMs match %s" % (len(names), level))
            continue
        component = design["components"][names[0]]
        master = masters[component["master"]]
        orient = component["orient"]
        if orient not in ("N", "FS"):
            faults.add("macros: %s is %s, only R0 and MX are allowed" % (level, orient))
            continue
        if master["pins_low"] is None or not master["pins_low"]:
            faults.add("macros: the signal pins of %s are not all on its lower edge" % component["master"])
            continue
        pins = "south" if orient == "N" else "north"
        faults.check(pins == plan["pins"], "macros: pins of %s face %s, planned %s" % (level, pins, plan["pins"]))
        box = component_box(component, masters, units)
        boxes[level] = box
        edges = {"west": box[0] - core[0], "south": box[1] - core[1],
                 "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge in plan["flush"]:
            faults.check(abs(edges[edge]) < 1, "macros: %s is %.2f um off the %s core edge" % (level, edges[edge] / units, edge))
        faults.check(all(value >= 0 for value in edges.values()), "macros: %s leaves the core" % level)
        report.append("%-7s %-3s at %8.2f %8.2f (core)" % (level, "R0" if orient == "N" else "MX",
                                                        (box[0] - core[0]) / units, (box[1] - core[1]) / units))

    keepout = (core[2] - round(KEEPOUT_UM * units), core[3] - round(KEEPOUT_UM * units), core[2], core[3])
    areas = list(boxes.items()) + [("keep-out", keepout)]
    for index, (name, box) in enumerate(areas):
        for other_name, other in areas[index + 1:]:
            gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
            faults.check(gap >= round(HALO_UM * units) - 1,
                         "macros: %s and %s are %.2f um apart, halo %.0f" % (name, other_name, gap / units, HALO_UM))
    for upper, lower, space in MACRO_STACKS:
        if upper in boxes and lower in boxes:
            gap = boxes[upper][1] - boxes[lower][3]
            faults.check(gap >= round(space * units) - 1,
                         "macros: %s is %.2f um above %s, %.0f needed" % (upper, gap / units, lower, space))
    if "u_ctx1" in boxes and "u_ctx2" in boxes and boxes["u_ctx2"][0] < boxes["u_ctx1"][2]:
        gap = boxes["u_ctx1"][1] - boxes["u_ctx2"][3]
        faults.check(gap >= round(PIN_CHANNEL_UM * units) - 1,
                     "macros: pin channel under u_ctx1 is %.2f um over u_ctx2" % (gap / units))
    if "u_ctx2" in boxes:
        faults.check(boxes["u_ctx2"][3] <= keepout[1], "macros: u_ctx2 is not below the keep-out")


def check_read_registers(design, masters, faults, report):
    """The flops that an SRAM's outputs reach through a few gates stand in
    its pin channel, beside its pin edge."""
    units = design["units"]
    pin_net = net_loads(design)
    found = find_macros(design, masters)
    distances = []
    for level in MACRO_PLAN:
        if len(found.get(level, [])) != 1:
            continue
        macro = found[level][0]
        component = design["components"][macro]
        box = component_box(component, masters, units)
        pin_y = box[1] if component["orient"] == "N" else box[3]
        pending = [(net, 0) for (inst, pin), net in pin_net.items()
                   if inst == macro and re.match(r"[AB]_DOUT", pin)]
        seen, flops = set(), set()
        while pending:
            net, depth = pending.pop()
            for inst, pin in design["nets"].get(net, []):
                other = design["components"].get(inst)
                if other is None or inst in seen or re.match(r"[AB]_DOUT|X$|Y$|Q$|Q_N$", pin):
                    continue
                seen.add(inst)
                if re.match(r"sg13g2_s?df", other["master"]):
                    if pin == "D":
                        flops.add(inst)
                elif depth < READ_CONE_DEPTH:
                    for output in ("X", "Y"):
                        if (inst, output) in pin_net:
                            pending.append((pin_net[(inst, output)], depth + 1))
        if not flops:
            faults.add("read registers: none found behind %s" % level)
            continue
        worst, outside = 0.0, 0
        for flop in flops:
            place = design["components"][flop]
            if box[0] - units * HALO_UM <= place["x"] <= box[2] + units * HALO_UM:
                worst = max(worst, abs(place["y"] - pin_y) / units)
            else:
                outside += 1
        distances.append(worst)
        faults.check(worst <= READ_REGISTER_REACH_UM and not outside,
                     "read registers: of %d flops of %s, %d lie beside its span and the farthest is %.0f um from its pin edge"
                     % (len(flops), level, outside, worst))
    if distances:
        report.append("read registers: at most %.0f um from the pin edge" % max(distances))


def check_signal_layers(design, vias, faults):
    for net, layer, *_ in design["wires"]:
        layers = design["vias"].get(layer, vias.get(layer, {layer}))
        routing = {name for name in layers if re.match(r"(Metal|TopMetal)\d", name)}
        if routing - set(SIGNAL_LAYERS):
            faults.add("routing: signal net %s uses %s" % (net, layer))
            return


def net_loads(design):
    """The net on each instance pin."""
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    return pin_net


def follow(design, pin_net, net, target_pins):
    """Pins among target_pins reached from a net through buffers, with the
    buffers passed and whether an inverter was passed."""
    reached, passed, inverted = [], [], False
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            component = design["components"].get(inst)
            if component is None:
                continue
            master = component["master"]
            if pin in target_pins:
                reached.append((inst, pin))
            elif pin == "A" and (PASS_MASTERS.match(master) or INVERTERS.match(master)
                                 or OUTPUT_GATES.match(inst)):
                inverted ^= bool(INVERTERS.match(master))
                passed.append(inst)
                for output in PASS_OUTPUTS:
                    if (inst, output) in pin_net:
                        pending.append(pin_net[(inst, output)])
    return reached, passed, inverted


def check_scan(design, masters, faults, report, spare_prefix=None):
    pin_net = net_loads(design)
    flops = {name for name, component in design["components"].items()
             if re.match(r"sg13g2_sdf\w+", component["master"])}
    in_chain = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = pin_net.get(("u_pad_scan_in_%d" % chain, "p2c"))
        if start is None or ("u_pad_scan_out_%d" % chain, "c2p") not in pin_net:
            faults.add("scan: chain %d has no scan_in or scan_out net" % chain)
            continue
        net, length, last = start, 0, None
        while True:
            reached, _, _ = follow(design, pin_net, net, {"SCD", "c2p"})
            scan_pins = [(inst, pin) for inst, pin in reached if pin == "SCD"]
            out_pins = [inst for inst, pin in reached if pin == "c2p" and inst == "u_pad_scan_out_%d" % chain]
            if out_pins and not scan_pins:
                break
            if len(scan_pins) != 1:
                faults.add("scan: chain %d forks or stops after %d flops (%d scan inputs reached)"
                           % (chain, length, len(scan_pins)))
                break
            inst = scan_pins[0][0]
            if inst in in_chain:
                faults.add("scan: %s is in chains %d and %d" % (inst, in_chain[inst], chain))
                break
            in_chain[inst] = chain
            length += 1
            last = inst
            net = pin_net.get((inst, "Q"))
            if net is None:
                faults.add("scan: %s in chain %d drives nothing from Q" % (inst, chain))
                break
        lengths.append(length)
        if last and SYNCHRONIZER_FIRST_STAGE.search(last):
            faults.add("scan: chain %d ends on the synchronizer stage %s" % (chain, last))
    report.append("scan: %d chains of %s flops" % (len(lengths), ", ".join(str(n) for n in lengths)))
    faults.check(len(lengths) == SCAN_CHAINS and min(lengths) > 0, "scan: %d chains stitched, %d planned"
                 % (sum(1 for n in lengths if n), SCAN_CHAINS))
    if lengths and min(lengths) > 0:
        faults.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 100),
                     "scan: chains unbalanced, %d to %d flops" % (min(lengths), max(lengths)))
    for inst in sorted(flops - set(in_chain)):
        faults.add("scan: scan flop %s is in no chain" % inst)
        break
    # Spare flops stay out of the chains, so that an ECO can take them
    plain = sorted(name for name, component in design["components"].items()
                   if re.match(r"sg13g2_df\w+", component["master"]) and not SYNCHRONIZER_FIRST_STAGE.search(name)
                   and not (spare_prefix and name.startswith(spare_prefix)))
    faults.check(not plain, "scan: %d flops are not scan flops, such as %s" % (len(plain), plain[:1]))
    for inst in in_chain:
        if SYNCHRONIZER_FIRST_STAGE.search(inst):
            faults.add("scan: synchronizer first stage %s is in chain %d" % (inst, in_chain[inst]))

    # Scan enable tree
    root = pin_net.get(("u_pad_scan_en", "p2c"))
    if root is None:
        faults.add("scan: scan_en pad drives nothing")
        return
    reached, passed, inverted = follow(design, pin_net, root, {"SCE"})
    reached_flops = {inst for inst, _ in reached}
    missing = [inst for inst in flops if inst not in reached_flops]
    faults.check(not missing, "scan: %d scan flops miss scan_en, such as %s" % (len(missing), missing[:1]))
    faults.check(not inverted, "scan: scan_en passes an inverter")
    fanouts = [len([pin for pin in design["nets"][net] if pin[1] != "X" and pin[1] != "p2c"])
               for net in {root} | {pin_net[(inst, "X")] for inst in passed if (inst, "X") in pin_net}]
    faults.check(max(fanouts) <= SCAN_FANOUT, "scan: a scan_en net drives %d pins" % max(fanouts))
    report.append("scan enable: %d buffers, largest fanout %d" % (len(passed), max(fanouts)))


# =============================================================================
# Main
# =============================================================================

def lef_paths():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    paths = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef",
             platform / "bondpad_70x70.lef"]
    names = {path.name for path in paths}
    for folder in (platform, sram):
        for path in sorted(folder.glob("RM_IHPSG13_*.lef")):
            if path.name not in names:
                names.add(path.name)
                paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed chip")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--floorplan-report",
                        help="the floorplan stage's report, by default reports/floorplan.txt beside the floorplan DEF")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--pad-order", required=True,
                        help="the part's pad table, in the form of the pad order document (reStructuredText)")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, whose flops are in no chain")
    args = parser.parse_args()

    faults = Faults()
    report = []
    try:
        settings = read_settings(args.settings)
        masters, vias = read_lef_views(lef_paths())
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        core_report = args.floorplan_report or os.path.join(os.path.dirname(args.floorplan), "reports", "floorplan.txt")
        pad_document = read_pad_document(args.pad_order)
    except (OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 1
    site = masters.get("site:" + settings.get("place_site", "CoreSite"))
    if site is None:
        print("check_floorplan: no LEF view of the placement site")
        return 1
    for design in (floorplan, placed):
        design["row_height"] = round(site["height"] * design["units"])
        design["site_width"] = round(site["width"] * design["units"])
        if not design["rows"] or not design["die"]:
            print("check_floorplan: a DEF has no rows or no die area")
            return 1
        try:
            design["core"] = read_core(core_report, design["units"])
        except (OSError, ValueError) as error:
            print("check_floorplan: cannot read the core: %s" % error)
            return 1

    check_settings(settings, faults)
    check_rows(floorplan, masters, faults, report)
    check_utilization(floorplan, masters, faults, report)
    check_outline(floorplan, settings, faults, report)
    check_keepout(floorplan, masters, vias, faults, "floorplan")
    check_keepout(placed, masters, vias, faults, "placed")
    check_pads(placed, faults)
    check_pad_document(placed, masters, pad_document, faults, report)
    check_supply_fillers(placed, masters, faults)
    check_macros(placed, masters, faults, report)
    check_read_registers(placed, masters, faults, report)
    check_signal_layers(placed, vias, faults)
    check_scan(placed, masters, faults, report, args.spare_prefix)

    for line in report:
        print(line)
    for fault in faults.items:
        print("FAULT " + fault)
    print("check_floorplan: %s, %d faults" % ("FAIL" if faults.items else "PASS", len(faults.items)))
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
