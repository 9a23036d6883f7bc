# No-fill markers over the keep-out

# klayout -zz -r fill_markers.py -rd input=SEALED.gds -rd output=MARKED.gds -rd keepout="x0 y0 x1 y1" [-rd hard_cells=1]
import re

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

# Cover SRAMs, pad cells, corners, pad fillers and bond pads on every fill layer but GatPoly. Their
# insides are black boxes to LVS, so a fill shape that touched their metal would go unseen. GatPoly
# gets no marker here because the kit's rule GFil.i allows no GatPoly no-fill marker wider than
# 400 um, and the pad ring and the SRAMs are wider. The GatPoly tiles keep 1.4 um off every cell
# outline instead, and the kit's Activ and GatPoly fill is not run.
try:
    hard_cells
except NameError:
    hard_cells = "0"
if hard_cells == "1":
    HARD_CELLS = {"SRAM": r"RM_IHPSG13_", "pad cell": r"sg13g2_IOPad", "corner": r"sg13g2_Corner$",
                  "pad filler": r"sg13g2_Filler\d+$", "bond pad": r"bondpad_"}
    HARD_CELL_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                        "TopMetal1": 126, "TopMetal2": 134}

    # Find each kind's instances by cell name
    outlines = db.Region()
    for kind, pattern in HARD_CELLS.items():
        found = [instance for instance in top.each_inst() if re.match(pattern, instance.cell.name)]
        if not found:
            raise SystemExit(f"Fill: no {kind} instance in {top.name}")
        for instance in found:
            outlines.insert(instance.bbox())
        print(f"Fill: {len(found)} {kind} instances")
    outlines.merge()
    area = outlines.area() * layout.dbu * layout.dbu

    # Draw their merged outlines on each layer
    for name, number in HARD_CELL_LAYERS.items():
        top.shapes(layout.layer(number, NO_FILL)).insert(outlines)
        print(f"Fill: no-fill marker on {name} {number}/{NO_FILL} over {outlines.count()} hard-cell outlines, {area:.0f} um2")

layout.write(output)
print(f"Fill: wrote {output}")
