#!/usr/bin/env python3
# =============================================================================
# make_gds.py : small GDS pairs for the record and XOR comparisons
# =============================================================================
import argparse

import klayout.db as db

# The same cell written twice, once with the writer's time stamps, and once
# with one wire moved by a single database unit. The record comparison must
# find both, the XOR only the moved wire. The moved wire is on M2 (20/0), so
# an XOR that keeps M5 passes it, and fails the copy with a wire added on M5
# (50/0).
parser = argparse.ArgumentParser()
parser.add_argument("--stamped", action="store_true", help="write the time of writing into the file")
parser.add_argument("--moved", action="store_true", help="move one wire by one database unit")
parser.add_argument("--added-m5", action="store_true", help="add one wire on M5")
parser.add_argument("out")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("compare_case")
leaf = layout.create_cell("wire")
for step, number in enumerate([19, 20, 30]):
    index = layout.layer(number, 0)
    leaf.shapes(index).insert(db.Box(0, 400 * step, 8000, 400 * step + 200))
    leaf.shapes(layout.layer(number, 251)).insert(db.Text(f"pin{step}", 100, 400 * step + 100))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(4000, 4000)))

if args.moved:
    index = layout.layer(20, 0)
    top.shapes(index).insert(db.Box(1, 0, 8001, 200))
else:
    index = layout.layer(20, 0)
    top.shapes(index).insert(db.Box(0, 0, 8000, 200))

if args.added_m5:
    top.shapes(layout.layer(50, 0)).insert(db.Box(0, 800, 200, 8800))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = args.stamped
layout.write(args.out, options)
