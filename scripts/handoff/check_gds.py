import re
import sys
from collections import Counter

import klayout.db as db

# Checks that a stream holds its routed DEF whole: one top cell of the right
# name and size, every component placed as a cell with a layout of its own,
# and each hardened cell (NAME=GDS) the same as in its own GDS.
# Arguments: GDS DEF TOP [NAME=GDS ...]

gds_path, def_path, top_name = sys.argv[1:4]
references = dict(argument.split("=", 1) for argument in sys.argv[4:])
faults = []

# ROUTED DESIGN
with open(def_path) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = Counter(re.findall(r"^\s*- \S+ (\S+)", components, re.MULTILINE))

# STREAM
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {tops}, expected only {top_name}")
top = layout.cell(top_name) if layout.has_cell(top_name) else None
if top is not None:
    box = top.dbbox()
    corners = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.005 for a, b in zip(corners, die)):
        faults.append(f"{top_name} spans {box}, the die {die}")

# A cell that the stream names but never describes reads back empty.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    faults.append(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

if top is not None:
    children = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst()
                       for _ in range(instance.size()))
    for master, count in sorted(placed.items()):
        if children[master] != count:
            faults.append(f"{master}: {children[master]} placed in the stream, {count} in the DEF")

# HARDENED CELLS
# A memory or partition must carry the layout of its own GDS: the same
# outline, the same shapes on every layer and the same cells placed in it.
def signature(one_layout, name):
    cell = one_layout.cell(name)
    shapes = Counter()
    for index in one_layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = one_layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter(one_layout.cell(instance.cell_index).name for instance in cell.each_inst()
                       for _ in range(instance.size()))
    return cell.dbbox(), shapes, children


for name, reference_path in sorted(references.items()):
    if not layout.has_cell(name):
        faults.append(f"{name} is not in the stream")
        continue
    reference = db.Layout()
    reference.read(reference_path)
    if not reference.has_cell(name):
        faults.append(f"{reference_path} has no cell {name}")
        continue
    if signature(layout, name) != signature(reference, name):
        faults.append(f"{name} differs from the cell in {reference_path}")
    else:
        print(f"{name}: the same as in {reference_path}")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"{gds_path}: top {top_name}, {sum(placed.values())} components in place, {layout.cells()} cells")
