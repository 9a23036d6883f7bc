# Density fill in tiles

# Adds Activ, GatPoly and metal fill to the sealed GDS in its top cell, on the kit's fill datatypes,
# and keeps each layer's fill off that layer's no-fill markers (datatype 23). Activ and GatPoly
# fill stay clear of every cell outline, so that they meet no device; metal fill stays clear of
# drawn metal, pads, SRAMs and the seal ring, whose insides are not read. Each layer's free area
# is filled with large squares and, in what is left, smaller ones. The layers argument limits the
# fill to the layers it names.
#
# klayout -zz -r fill.py -rd input=MARKED.gds -rd output=FILLED.gds [-rd layers="Activ GatPoly"]
import time

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(float(value) / dbu))


def allowed(layer_number):
    """Area inside the seal ring clear of a layer's no-fill markers."""
    markers = db.Region(top.begin_shapes_rec(layout.layer(layer_number, 23)))
    return die_inner - markers


def free_area(layer_number, clearance, avoid):
    """Area inside the seal ring clear of a layer's own shapes; blocks count by their outlines."""
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer_number and info.datatype not in (22, 23, 24):
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(block_cells)
            drawn.insert(shapes)
    return (allowed(layer_number) - avoid) - drawn.sized(um(clearance))


def fill_layers(cell):
    """Layers of a cell that holds fill shapes alone, or an empty set for any other cell."""
    if cell.child_cells():
        return set()
    used = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    if used and all(layout.get_info(index).datatype == 22 for index in used):
        return used
    return set()


def clear_fill(name, layer_number):
    """Delete the fill cells that an earlier fill left on one layer, and its loose fill shapes."""
    target = layout.layer(layer_number, 22)
    top.shapes(target).clear()
    found = [cell for cell in layout.each_cell() if fill_layers(cell) == {target}]
    tiles = 0
    for cell in found:
        tiles += sum(1 for _ in cell.each_parent_inst())
        layout.delete_cell(cell.cell_index())
    if found:
        print(f"Fill: {name} {tiles} earlier fill instances of {len(found)} cells removed")


def fill(name, layer_number, region, sizes, space, extra=(), reach=None, spaces=None):
    target = layout.layer(layer_number, 22)
    reach = space if reach is None else reach
    placed_area = 0.0
    remaining = region
    for index, size in enumerate(sizes):
        step_space = space if spaces is None else spaces[index]
        width, height = size if isinstance(size, tuple) else (size, size)
        label = f"{width}x{height}" if isinstance(size, tuple) else str(size)
        pattern = layout.create_cell(f"fill_{name}_{label.replace('.', 'p')}")
        box = db.Box(0, 0, um(width), um(height))
        pattern.shapes(target).insert(box)
        for number, (left_x, bottom, right, top_y) in extra:
            pattern.shapes(layout.layer(number, 22)).insert(db.Box(um(left_x), um(bottom), um(right), um(top_y)))

        left = db.Region()
        top.fill_region(remaining, pattern.cell_index(), box, db.Vector(um(width + step_space), 0),
                        db.Vector(0, um(height + step_space)), None, left, db.Vector(um(reach), um(reach)), None)
        remaining = left
        tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == pattern.cell_index())
        placed_area += tiles * width * height
    share = placed_area / (die_inner.area() * dbu * dbu) * 100.0
    print(f"Fill: {name} fill covers {share:.1f}% of the die ({time.time() - started:.0f} s)")
    return remaining


def remove_close(name, layer_number, space):
    """Remove one tile of each pair closer than the space, until none is left. The tiles are
    aligned polygon by polygon, so those of two neighbouring free polygons can come closer than
    within one."""
    fills = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("fill_")}
    removed = 0
    for _ in range(5):
        tiles = db.Region(top.begin_shapes_rec(layout.layer(layer_number, 22)))
        pairs = tiles.space_check(um(space))
        if pairs.is_empty():
            break
        for polygon in tiles.interacting(pairs.first_edges()).each():
            tile = polygon.bbox()
            for instance in list(top.each_overlapping_inst(tile)):
                if instance.cell_index in fills and instance.is_regular_array():
                    instance.explode()
            for instance in list(top.each_overlapping_inst(tile)):
                if instance.cell_index in fills and instance.bbox().inside(tile.enlarged(1, 1)):
                    instance.delete()
                    removed += 1
                    break
    left = db.Region(top.begin_shapes_rec(layout.layer(layer_number, 22))).space_check(um(space)).count()
    if left:
        raise SystemExit(f"Fill: {name} keeps {left} pairs of tiles under {space} um")
    print(f"Fill: {name} {removed} tiles removed that came within {space} um of another")


# Find the region inside the seal ring and the outlines of cells, SRAMs and pads
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if seal.is_empty():
    raise SystemExit("Fill: no seal ring in the input")
die_inner = seal.merged().holes().sized(um(-5.0))
cells = db.Region()
blocks = db.Region()
fill_cells = {cell.cell_index() for cell in layout.each_cell() if fill_layers(cell)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "via", "sealring")) or instance.cell_index in fill_cells:
        continue
    cells.insert(instance.bbox())
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        blocks.insert(instance.bbox())
cells.merge()
blocks.merge()
block_cells = [cell.cell_index() for cell in layout.each_cell()
               if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "sealring"))]
try:
    selected = layers.split()
except NameError:
    selected = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
print(f"Fill: {top.child_instances()} instances in the top cell, filling {' '.join(selected)}")

# Activ tiles under a GatPoly square that overlaps each tile by 0.4 um on every side, which keeps
# the kit's 0.8 um GatPoly fill space between neighbours: clear of cell outlines by 1.8 um, so that
# the squares keep 1.1 um from the cells' wells, implants and devices. Two GatPoly bars across each
# tile left GatPoly 1.04 points above its minimum once decap cells filled the rows; the squares
# nearly double the poly over each tile. GatPoly tiles alone then take what the Activ tiles leave,
# 1.6 um from them. The two layers are filled together, because the squares belong to the Activ
# tiles' cell, and the GatPoly markers are grown by the squares' overlap.
if "Activ" in selected or "GatPoly" in selected:
    clear_fill("Activ", 1)
    clear_fill("GatPoly", 5)
    bar_markers = db.Region(top.begin_shapes_rec(layout.layer(5, 23))).sized(um(0.4))
    activ = free_area(1, 1.1, cells.sized(um(1.8))) - bar_markers
    bars = [(5, (-0.4, -0.4, 3.8, 3.8))]
    left = fill("Activ", 1, activ, [3.4], 1.6, bars, reach=1.6)
    fill("GatPoly", 5, left & allowed(5), [1.0, 0.8], 0.8)
    remove_close("GatPoly", 5, 0.8)
    remove_close("Activ", 1, 0.42)

# Metal1 to Metal5: clear of drawn metal, of SRAMs and pads. Metal2 and Metal3, whose routes
# leave the narrowest gaps, also take 1 um tiles, the filler's minimum width, at 0.45 um. Metal2 keeps
# the kit's own 0.42 um from drawn metal and between tiles, since at 0.45 um the compact die's
# front-end band held 24.7% in one 800 um window, under the kit's 25% local minimum. Metal4 does the
# same with 1 um tiles, since the frozen die's front-end band held 24.9% of Metal4 with 1.0 um clearance.
# Its 5 um tiles keep 0.8 um between them, because at 0.42 um the frozen die's Metal4 reached 59.2%,
# 0.8 points under the kit's 60% maximum. The open areas take the large tiles, the band the small ones.
# Metal2 also takes 1 x 3 um and 1 x 2 um tiles along its vertical routes, whose gaps in the band
# are often too narrow for more than one column of tiles.
for name, number, clearance, sizes, space, spaces in (
        ("Metal1", 8, 1.0, [5.0, 2.0], 1.2, None), ("Metal2", 10, 0.42, [5.0, 2.0, (1.0, 3.0), 1.0, (1.0, 2.0)], 0.42, None),
        ("Metal3", 30, 0.6, [5.0, 2.0, 1.0], 0.45, None), ("Metal4", 50, 0.42, [5.0, 2.0, 1.0], 0.42, [0.8, 0.42, 0.42]),
        ("Metal5", 67, 1.0, [5.0, 2.0], 1.2, None)):
    if name not in selected:
        continue
    clear_fill(name, number)
    fill(name, number, free_area(number, clearance, blocks.sized(um(1.0))), sizes, space, spaces=spaces)
    remove_close(name, number, 0.42)

# TopMetal1 and TopMetal2: clear of drawn metal by 3 um and of pads
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    if name not in selected:
        continue
    clear_fill(name, number)
    fill(name, number, free_area(number, 3.0, blocks.sized(um(3.0))), [5.0], 3.0)
    remove_close(name, number, 3.0)

layout.write(output)
print(f"Fill: wrote {output} ({time.time() - started:.0f} s)")
