# =============================================================================
# mask_diff.py : layers that differ between two GDS files
# =============================================================================
# klayout -b -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds -rd report=R.txt

import sys
import time

import klayout.db as db

names = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1",
    (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4",
    (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


purposes = {0: "", 2: " pin", 22: " fill", 25: " text"}


def layer_name(info):
    base = names.get((info.layer, 0), f"layer {info.layer}")
    return base + purposes.get(info.datatype, f"/{info.datatype}")


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


started = time.time()
before_path, after_path = before, after
before, before_top = load(before_path)
after, after_top = load(after_path)
store = db.DeepShapeStore()
store.threads = 4

keys = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
              {(info.layer, info.datatype) for info in after.layer_infos()})
rows = []
for layer, datatype in keys:
    info = db.LayerInfo(layer, datatype)
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(info)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    rows.append((layer_name(info), regions[0].count(), regions[1].count(), difference.count(), area))

changed = [row for row in rows if row[3] > 0]
with open(report, "w") as out:
    out.write(f"Layers of {after_path} against {before_path}\n\n")
    out.write(f"{'layer':<18} {'shapes before':>14} {'shapes after':>14} {'differing':>10} {'area um2':>12}\n")
    for name, count_before, count_after, count_diff, area in rows:
        out.write(f"{name:<18} {count_before:>14} {count_after:>14} {count_diff:>10} {area:>12.3f}\n")
    out.write(f"\n{len(changed)} of {len(rows)} layers differ: {', '.join(row[0] for row in changed) or 'none'}\n")
    out.write(f"{time.time() - started:.0f} s\n")
print(f"mask_diff: {len(changed)} of {len(rows)} layers differ, report in {report}")
sys.exit(0)
