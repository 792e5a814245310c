# =============================================================================
# netlist_diff.py : cells and connections that differ between two netlists
# =============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_cells(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        cells[name.strip()] = (master, dict(PIN.findall(pins)))
    if not cells:
        raise SystemExit(f"netlist_diff: no cell read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    before = read_cells(args.before)
    after = read_cells(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])

    changes = []
    for name in sorted(set(before) & set(after)):
        old_pins = before[name][1]
        new_pins = after[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            old_net = old_pins.get(pin, "") or "(open)"
            new_net = new_pins.get(pin, "") or "(open)"
            if old_net != new_net:
                changes.append((name, before[name][0], pin, old_net, new_net))

    spare_cells = sorted({name for name, *_ in changes if name.startswith(args.spare_prefix)})
    other_cells = sorted({name for name, *_ in changes if not name.startswith(args.spare_prefix)})
    faults = len(added) + len(removed) + len(resized)
    with open(args.report, "w") as out:
        out.write(f"Netlist {args.after} against {args.before}\n\n")
        out.write(f"cells before          {len(before):8d}\n")
        out.write(f"cells after           {len(after):8d}\n")
        out.write(f"cells added           {len(added):8d}\n")
        out.write(f"cells removed         {len(removed):8d}\n")
        out.write(f"cells resized         {len(resized):8d}\n")
        out.write(f"spare cells rewired   {len(spare_cells):8d}\n")
        out.write(f"other cells rewired   {len(other_cells):8d}\n")
        out.write(f"pins changed          {len(changes):8d}\n\n")
        for name in added[:20] + removed[:20] + resized[:20]:
            out.write(f"FAULT {name}\n")
        out.write(f"{'cell':<44} {'master':<18} {'pin':<6} {'before':<32} after\n")
        for name, master, pin, old_net, new_net in changes:
            out.write(f"{name:<44} {master:<18} {pin:<6} {old_net:<32} {new_net}\n")
    print(f"netlist_diff: {len(changes)} pins of {len(spare_cells)} spare and {len(other_cells)} other cells changed, "
          f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
