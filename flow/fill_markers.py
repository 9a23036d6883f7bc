# No-fill markers over the keep-out

# klayout -zz -r fill_markers.py -rd input=SEALED.gds -rd output=MARKED.gds -rd keepout="x0 y0 x1 y1"
import klayout.db as db

NO_FILL = 23
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
x0, y0, x1, y1 = (float(value) for value in keepout.split())
box = db.DBox(x0, y0, x1, y1)

# Draw one marker per layer in the top cell
for name, number in LAYERS.items():
    top.shapes(layout.layer(number, NO_FILL)).insert(box)
    print(f"Fill: no-fill marker on {name} {number}/{NO_FILL} over ({keepout}) um")

layout.write(output)
print(f"Fill: wrote {output}")
