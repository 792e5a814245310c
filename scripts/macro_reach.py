#!/usr/bin/env python3
# =============================================================================
# macro_reach.py : distance from the lane to its SRAM pin edges
# =============================================================================
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

LANE_PREFIX = "u_core.u_lane."
MACROS      = ["u_win0", "u_win1", "u_ctx0", "u_ctx1", "u_ctx2", "u_ctx3", "u_ctx4"]


def lane_centre(design, masters):
    """Centre of the lane's standard cells, weighted by area."""
    units = design["units"]
    total = sum_x = sum_y = 0.0
    for name, component in design["components"].items():
        if not name.startswith(LANE_PREFIX) or component["x"] is None:
            continue
        box = floorplan.component_box(component, masters, units)
        area = (box[2] - box[0]) * (box[3] - box[1])
        total += area
        sum_x += area * (box[0] + box[2]) / 2
        sum_y += area * (box[1] + box[3]) / 2
    if total == 0:
        raise ValueError("no placed cell under %s" % LANE_PREFIX)
    return sum_x / total, sum_y / total


def main():
    parser = argparse.ArgumentParser(description="Distance from the lane to the window and context SRAMs")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--table", help="file for the table")
    args = parser.parse_args()

    try:
        masters, _ = floorplan.read_lef_views(floorplan.lef_paths())
        design = floorplan.read_def(args.def_file)
        units = design["units"]
        centre_x, centre_y = lane_centre(design, masters)
        found = floorplan.find_macros(design, masters)
        lines = ["Lane centre at %.1f %.1f um (area-weighted, %s)" % (centre_x / units, centre_y / units, args.def_file),
                 "",
                 "%-7s %-6s %14s %14s %10s" % ("SRAM", "pins", "east-west um", "north-south um", "total um")]
        for level in MACROS:
            names = found.get(level, [])
            if len(names) != 1:
                raise ValueError("%d SRAMs match %s" % (len(names), level))
            component = design["components"][names[0]]
            box = floorplan.component_box(component, masters, units)
            pin_y = box[1] if component["orient"] == "N" else box[3]
            nearest_x = min(max(centre_x, box[0]), box[2])
            east_west = abs(nearest_x - centre_x) / units
            north_south = abs(pin_y - centre_y) / units
            lines.append("%-7s %-6s %14.1f %14.1f %10.1f" % (
                level, "south" if component["orient"] == "N" else "north", east_west, north_south,
                east_west + north_south))
    except (OSError, ValueError, KeyError) as error:
        print("macro_reach: FAIL, %s" % error)
        return 1

    text = "\n".join(lines) + "\n"
    if args.table:
        Path(args.table).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
