# Planted trial that also changes Metal3: one 2 um square of Metal3 drawing in the top cell
#
# klayout -zz -r tests/cases/add_metal3.py -rd input=A.gds -rd output=B.gds
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
box = top.bbox()
layer = layout.layer(30, 0)
x = box.center().x
y = box.center().y
top.shapes(layer).insert(db.Box(x, y, x + int(2.0 / layout.dbu), y + int(2.0 / layout.dbu)))
layout.write(output)
print(f"planted: a Metal3 square at ({x * layout.dbu:.1f}, {y * layout.dbu:.1f}) um in {output}")
