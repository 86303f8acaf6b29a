import os
import sys

import pya

# Layers of a GDS whose drawn geometry differs from that of another, the
# start layout of a metal-only change. The top cell's own shapes and its
# instances are compared one by one, and each layer that holds a difference
# is then compared as merged geometry, flattened through every cell, over the
# places where they differ. A layer whose shapes differ but whose merged
# geometry is the same (a via's landing pad inside a pin) is named apart.
# Every other cell must be the same in both.
start_file = os.environ["START_GDS"]
new_file = os.environ["NEW_GDS"]
out_file = os.environ["OUT"]
top_name = os.environ["TOP"]

# sky130 drawing and pin purposes of the layers that routing and cells use
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 16): "li1.pin", (67, 44): "mcon", (68, 20): "met1", (68, 16): "met1.pin", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 44): "via2", (70, 20): "met3", (70, 16): "met3.pin",
    (70, 44): "via3", (71, 20): "met4", (71, 16): "met4.pin", (71, 44): "via4", (72, 20): "met5",
    (72, 16): "met5.pin", (235, 4): "prBoundary",
}
METAL_AND_VIA = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
MARGIN = 1000  # database units around each difference


def name_of(layer):
    return LAYER_NAMES.get(layer, f"{layer[0]}/{layer[1]}")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def cell_shapes(layout, cell):
    """Shapes of a cell by layer: {(layer, datatype): {key: box}}."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = {}
        for shape in cell.shapes(index).each():
            if shape.is_text():
                key = ("text", shape.text_string, shape.text_trans.to_s())
            else:
                key = ("poly", shape.polygon.to_s())
            items[key] = shape.bbox()
        if items:
            shapes[(info.layer, info.datatype)] = items
    return shapes


def cell_instances(layout, cell):
    items = {}
    for inst in cell.each_inst():
        items[(layout.cell(inst.cell_index).name, inst.trans.to_s(), inst.na, inst.nb)] = inst.bbox()
    return items


def via_layers(layout, name):
    """Layers of a via cell (only metal and cut shapes, no children), else None."""
    cell = layout.cell(name)
    if cell is None or cell.child_cells() > 0:
        return None
    layers = set(cell_shapes(layout, cell))
    if not layers or any(name_of(layer).split(".")[0] not in METAL_AND_VIA for layer in layers):
        return None
    return layers


def merged(layout, layer, boxes):
    index = layout.find_layer(layer[0], layer[1])
    region = pya.Region()
    if index is None:
        return region
    iterator = pya.RecursiveShapeIterator(layout, layout.cell(top_name), index, boxes, False)
    region.insert(iterator)
    return (region & boxes).merged()


start = read(start_file)
new = read(new_file)
notes = []
places = {}  # layer: Region of boxes where something differs

start_top = start.cell(top_name)
new_top = new.cell(top_name)
if start_top is None or new_top is None:
    sys.exit(f"no cell {top_name} in one of the layouts")


def add_place(layer, box):
    places.setdefault(layer, pya.Region()).insert(box.enlarged(MARGIN, MARGIN))


# TOP CELL
start_instances = cell_instances(start, start_top)
new_instances = cell_instances(new, new_top)
for layout, own, other in ((start, start_instances, new_instances), (new, new_instances, start_instances)):
    for key, box in own.items():
        if key in other:
            continue
        layers = via_layers(layout, key[0])
        if layers is None:
            notes.append(f"instance of {key[0]} at {key[1]} is in one layout only")
        else:
            for layer in layers:
                add_place(layer, box)
start_shapes = cell_shapes(start, start_top)
new_shapes = cell_shapes(new, new_top)
for layer in set(start_shapes) | set(new_shapes):
    old_items = start_shapes.get(layer, {})
    new_items = new_shapes.get(layer, {})
    for items, other in ((old_items, new_items), (new_items, old_items)):
        for key, box in items.items():
            if key not in other:
                add_place(layer, box)

# OTHER CELLS
start_cells = {cell.name: cell for cell in start.each_cell() if cell.name != top_name}
new_cells = {cell.name: cell for cell in new.each_cell() if cell.name != top_name}
for name in sorted(set(start_cells) ^ set(new_cells)):
    if via_layers(start if name in start_cells else new, name) is None:
        notes.append(f"cell {name} is in one layout only")
for name in sorted(set(start_cells) & set(new_cells)):
    if set(cell_instances(start, start_cells[name])) != set(cell_instances(new, new_cells[name])):
        notes.append(f"the instances of cell {name} differ")
    old_shapes = {layer: set(items) for layer, items in cell_shapes(start, start_cells[name]).items()}
    new_cell_shapes = {layer: set(items) for layer, items in cell_shapes(new, new_cells[name]).items()}
    if old_shapes != new_cell_shapes:
        notes.append(f"the shapes of cell {name} differ")

# MERGED GEOMETRY
changed = []
same = []
for layer in sorted(places):
    boxes = places[layer].merged()
    if (merged(start, layer, boxes) ^ merged(new, layer, boxes)).is_empty():
        same.append(layer)
    else:
        changed.append(layer)

names = [name_of(layer) for layer in changed]
base = [name for name in names if name.split(".")[0] not in METAL_AND_VIA]
with open(out_file, "w") as out:
    out.write(f"# GDS layers of {top_name} whose geometry differs from {os.path.basename(start_file)} of the start\n")
    out.write("# layout, written by scripts/handoff/gds_layers.py. One layer a line, with its GDS layer and datatype.\n")
    for layer in changed:
        out.write(f"{name_of(layer)}\t{layer[0]}/{layer[1]}\n")
    for layer in same:
        out.write(f"# {name_of(layer)} ({layer[0]}/{layer[1]}): shapes differ, merged geometry the same\n")
    for note in notes:
        out.write(f"# {note}\n")
    out.write(f"# {len(names)} layers differ, {len(base)} of them outside metal and via; {len(notes)} cell differences\n")
print(f"gds layers: {', '.join(names) or 'none'} differ; {len(base)} outside metal and via; "
      f"same geometry on {', '.join(name_of(layer) for layer in same) or 'none'}; {len(notes)} cell differences")
if base or notes:
    sys.exit(1)
