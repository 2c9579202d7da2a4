#!/usr/bin/env python3
"""A 1 kbyte state macro with one via1 cut drawn over one of its own cuts, 50 nm off."""
import os
import sys

import klayout.db as db

macro = "sky130_sram_1kbyte_1rw1r_32x256_8"
kit = os.path.expandvars(f"$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/{macro}.gds")
layout = db.Layout()
layout.read(kit)
top = layout.create_cell("macro_via_fault")
top.insert(db.CellInstArray(layout.cell(macro).cell_index(), db.Trans()))

via = layout.find_layer(68, 44)
probe = db.DBox(170.0, 265.0, 180.0, 275.0)
shapes = layout.cell(macro).begin_shapes_rec_touching(via, probe)
cut = None
while not shapes.at_end():
    box = shapes.shape().dbbox().transformed(shapes.dtrans())
    if abs(box.width() - 0.15) < 0.001 and abs(box.height() - 0.15) < 0.001:
        cut = box
        break
    shapes.next()
if cut is None:
    sys.exit("no full via1 cut of the macro in the probe window")
top.shapes(via).insert(cut.moved(0.05, 0.05))


options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
print(f"via1 at {cut.moved(0.05, 0.05)} over the macro's cut at {cut}")
