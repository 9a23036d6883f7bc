# Fill shape planted inside an SRAM

# Add one Metal1 fill shape (datatype 22) at the centre of the first SRAM of the top cell, so that the
# hard-cell fill check must refuse the GDS.
#
# klayout -zz -r fill_in_sram.py -rd input=IN.gds -rd output=OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# Find the first SRAM instance
sram = None
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        sram = instance
        break
if sram is None:
    print("plant: FAIL, no SRAM in the top cell")
    sys.exit(1)

# Draw a 2 um square of Metal1 fill at its centre
box = sram.bbox()
centre = box.center()
half = int(1.0 / layout.dbu)
layer = layout.layer(8, 22)
top.shapes(layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(output)
print(f"planted: Metal1 fill shape at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) um inside {sram.cell.name}")
