#!/usr/bin/env python3
import sys

import klayout.db as db

# The layout of handoff_gds_bad.def with one inverter lost, a cell that the
# DEF does not place and an outline 1.08 um too wide.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("handoff_bad")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.Box(0, 0, 11880, 10800))
for name, x in (("INVx1_ASAP7_75t_L", 1080), ("BUFx2_ASAP7_75t_L", 3240), ("DECAPx2_ASAP7_75t_L", 4320)):
    cell = layout.cell(name) or layout.create_cell(name)
    cell.shapes(boundary).insert(db.Box(0, 0, 324, 270))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 1080)))
layout.write(sys.argv[1])
