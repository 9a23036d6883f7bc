# GDS layers changed between two layouts
#
# klayout -zz -r checks/gds_layers.py -rd before=A.gds -rd after=B.gds -rd may_change="Metal1 Via1 ..."
import hashlib
import sys

import klayout.db as db

# Layers of the kit by GDS number, drawing and fill datatypes alike
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
         49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
         134: "TopMetal2"}


def layer_name(info):
    return f"{NAMES.get(info.layer, 'layer')} {info.layer}/{info.datatype}"


def digests(path):
    """One digest for each layer: every cell's own shapes on it, and every placement of a cell that reaches it."""
    layout = db.Layout()
    layout.read(path)
    print(f"GDS layers: read {path}, {layout.cells()} cells")
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        reaching = set()
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            if not cell.shapes(index).is_empty() or any(child in reaching for child in cell.each_child_cell()):
                reaching.add(cell_index)
        digest = hashlib.sha256()
        for cell_index in sorted(reaching, key=lambda c: layout.cell_name(c)):
            cell = layout.cell(cell_index)
            name = cell.name
            own = sorted(shape.to_s() for shape in cell.shapes(index).each())
            digest.update(f"cell {name} {len(own)}\n".encode())
            for text in own:
                digest.update(text.encode())
            placed = sorted(f"{layout.cell_name(inst.cell_index)} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                            for inst in cell.each_inst() if inst.cell_index in reaching)
            for text in placed:
                digest.update(text.encode())
        result[layer_name(info)] = digest.hexdigest()
    return result


before_layers = digests(before)
after_layers = digests(after)
allowed = set(may_change.split()) if "may_change" in globals() else set()

failures = 0
changed = []
for name in sorted(set(before_layers) | set(after_layers), key=lambda text: (int(text.split()[1].split("/")[0]), text)):
    if before_layers.get(name) == after_layers.get(name):
        print(f"GDS layers: {name} unchanged")
        continue
    changed.append(name)
    if name.split()[0] in allowed:
        print(f"GDS layers: {name} changed")
    else:
        print(f"GDS layers: FAIL, {name} changed, which may not change")
        failures += 1
masks = sorted({name.split()[0] for name in changed})
print(f"GDS layers: {len(changed)} layers changed, on the masks {' '.join(masks) if masks else 'none'}")
if failures:
    print(f"GDS LAYERS FAIL: {failures} layers changed that may not")
    sys.exit(1)
print("GDS LAYERS PASS")
