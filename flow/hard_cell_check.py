# Fill check over hard cells

# No fill shape (datatype 22) of any fill layer may overlap an SRAM, pad cell, corner, pad filler or
# bond pad. Shapes that belong to those cells themselves are not counted.
#
# klayout -zz -r hard_cell_check.py -rd input=FINAL.gds
import re
import sys

import klayout.db as db

FILL = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
HARD_CELLS = {"SRAM": r"RM_IHPSG13_", "pad cell": r"sg13g2_IOPad", "corner": r"sg13g2_Corner$",
              "pad filler": r"sg13g2_Filler\d+$", "bond pad": r"bondpad_"}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
print(f"Hard cells: read {input}")

# Find each kind's outlines by cell name
outlines = {}
hard_indexes = set()
for kind, pattern in HARD_CELLS.items():
    region = db.Region()
    count = 0
    for instance in top.each_inst():
        if re.match(pattern, instance.cell.name):
            region.insert(instance.bbox())
            hard_indexes.add(instance.cell_index)
            count += instance.size()
    if not count:
        print(f"CHECK FAIL: no {kind} instance in {top.name}, so the check cannot run")
        sys.exit(1)
    outlines[kind] = region.merged()
    print(f"Hard cells: {count} {kind} instances")
every_outline = db.Region()
for region in outlines.values():
    every_outline += region
every_outline.merge()

# Count the fill shapes that overlap them, layer by layer
found = 0
for name, number in LAYERS.items():
    index = layout.find_layer(number, FILL)
    if index is None:
        print(f"Hard cells: no {name} fill in the GDS")
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(hard_indexes))
    fill = db.Region(shapes)
    fill.merged_semantics = False
    inside = fill.overlapping(every_outline).count()
    if not inside:
        print(f"Hard cells: {name} {fill.count()} fill shapes, none inside")
        continue
    by_kind = ", ".join(f"{fill.overlapping(region).count()} in {kind}s" for kind, region in outlines.items())
    print(f"CHECK FAIL: {name} {inside} of {fill.count()} fill shapes inside hard cells ({by_kind})")
    found += inside

if found:
    print(f"CHECK FAIL: {found} fill shapes inside hard cells")
    sys.exit(1)
print("Hard cells: no fill shape inside any hard cell")
