# Keep-out check on the final GDS

# The process monitor's keep-out must hold nothing below TopMetal1: no shape of any layer but
# TopMetal1, TopVia2 and TopMetal2 may overlap it, fill included. The boundary markers of the
# design (prBoundary) and of the seal ring (EdgeSeal, datatype 4) cover the whole die and draw
# nothing, so they are left out. So are the no-fill markers (datatype 23), which only steer fill
# and are not on any mask.
#
# klayout -zz -r keepout_check.py -rd input=FINAL.gds -rd keepout="x0 y0 x1 y1"
import sys

import klayout.db as db

ALLOWED = {(126, None): "TopMetal1", (133, None): "TopVia2", (134, None): "TopMetal2",
           (189, None): "prBoundary", (39, 4): "EdgeSeal boundary"}
NO_FILL = 23

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
x0, y0, x1, y1 = (float(value) for value in keepout.split())
box = db.Box(int(round(x0 / layout.dbu)), int(round(y0 / layout.dbu)),
             int(round(x1 / layout.dbu)), int(round(y1 / layout.dbu)))

found = 0
kept = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    inside = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
    count = inside.count()
    if not count:
        continue
    name = ALLOWED.get((info.layer, None), ALLOWED.get((info.layer, info.datatype)))
    if info.datatype == NO_FILL and not name:
        name = "no-fill marker"
    if name:
        kept[f"{name} {info.layer}/{info.datatype}"] = count
    else:
        print(f"CHECK FAIL: {count} shapes on layer {info.layer}/{info.datatype} in the keep-out")
        found += count

for name, count in sorted(kept.items()):
    print(f"Keep-out: {count} shapes on {name}, allowed")
if found:
    print(f"CHECK FAIL: {found} shapes below TopMetal1 in the keep-out {keepout}")
    sys.exit(1)
print(f"Keep-out: nothing below TopMetal1 in ({keepout}) um")
