#!/usr/bin/env python3
# =============================================================================
# make_gds.py : small GDS cases for the layer check
# =============================================================================
import argparse

import klayout.db as db

# A wire on every layer of the seven-layer stack, and with --bad one more on M8
# and a via on V7 that the check must find.
KEPT = [19, 20, 30, 40, 50, 60, 70]
BAD = [75, 80]

parser = argparse.ArgumentParser()
parser.add_argument("--bad", action="store_true")
parser.add_argument("out")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("layer_case")
leaf = layout.create_cell("wire")
for step, number in enumerate(KEPT + (BAD if args.bad else [])):
    index = layout.layer(number, 0)
    leaf.shapes(index).insert(db.DBox(0.0, 0.1 * step, 2.0, 0.1 * step + 0.05))
top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(1.0, 1.0)))
layout.write(args.out)
