# Keep-out check on the final GDS

# The process monitor's keep-out must hold nothing below TopMetal1: no shape of any layer but
# TopMetal1, TopVia2 and TopMetal2 may overlap it, fill included. The design's boundary marker
# (prBoundary) covers the whole die and draws nothing, so it is left out.
#
# klayout -zz -r keepout_check.py -rd input=FINAL.gds -rd keepout="x0 y0 x1 y1"
import sys

import klayout.db as db

ALLOWED = {126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary"}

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
    shapes = top.begin_shapes_rec_overlapping(index, box)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if not count:
        continue
    if info.layer in ALLOWED:
        kept[f"{ALLOWED[info.layer]} {info.layer}/{info.datatype}"] = count
    else:
        print(f"CHECK FAIL: {count} shapes on layer {info.layer}/{info.datatype} in the keep-out")
        found += count

for name, count in sorted(kept.items()):
    print(f"Keep-out: {count} shapes on {name}, allowed")
if found:
    print(f"CHECK FAIL: {found} shapes below TopMetal1 in the keep-out {keepout}")
    sys.exit(1)
print(f"Keep-out: nothing below TopMetal1 in ({keepout}) um")
