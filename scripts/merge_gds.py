import os
import sys

import pya

def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
cell_gds_files = os.environ["CELL_GDS"].split()

# ROUTED DESIGN
# The technology names its LEF files relative to the DEF's folder, and a LEF
# that is not found only costs the vias, with a warning. Every LEF is given
# here by its full path instead. No cell takes its geometry from the LEF, so
# each one is left empty for its GDS to fill.
technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
# A hardened block's GDS carries the kit cells too, so a cell that is already
# there keeps its first layout instead of getting a second copy of its shapes.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds_files:
    layout.read(path, cell_options)
    print(f"merged {path}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

used = set(top.called_cells()) | {top.cell_index()}
missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# PIN SHAPES
# The DEF's pins land on the pin datatype alone, where the parent's wires
# would not connect to them, so they are copied onto the drawing datatype.
metal_layers = {67, 68, 69, 70, 71, 72}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in metal_layers and info.datatype == 16:
        drawing = layout.layer(info.layer, 20)
        top.shapes(drawing).insert(top.shapes(layer_index))

# Without dates in the file, the same layout gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: {len(used)} cells")
