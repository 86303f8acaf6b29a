import os

import pya

# A copy of a routed GDS with one standard cell moved by a site and one
# shape added on poly, which a metal-only change must never do.
layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.cell(os.environ["TOP"])
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("sky130_fd_sc_hd__nand2"):
        inst.transform(pya.Trans(460, 0))
        break
poly = layout.layer(66, 20)
top.shapes(poly).insert(pya.Box(100000, 100000, 100500, 100500))
layout.write(os.environ["OUT"])
