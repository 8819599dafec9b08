#!/usr/bin/env python3
# =============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# =============================================================================
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell GDS files.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--top", required=True)
parser.add_argument("--black-boxes", default="", help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The technology file names its LEF files by absolute path, so the DEF can be
# read from any folder without losing its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.def_file} has no cell {args.top}")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Every placed master that has a layout is emptied of its LEF abstract and
# filled from the cells' GDS, so that the instances keep their places and
# names. Via cells stay as the DEF reader drew them, and black boxes are left
# empty.
black_box = re.compile(args.black_boxes) if args.black_boxes else None
drawn = set()
for path in args.cells:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

with open(args.def_file) as stream:
    text = stream.read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if components is None:
    fail(f"{args.def_file} has no COMPONENTS section")
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M))
missing = sorted(name for name in masters
                 if name not in drawn and not (black_box and black_box.fullmatch(name)))
if missing:
    fail(f"{len(missing)} placed cells have no layout, such as {missing[0]}")
for name in masters:
    layout.cell(name).clear()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.cells:
    layout.read(path, cell_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [name for name in sorted(masters)
         if layout.cell(name).is_empty() and not (black_box and black_box.fullmatch(name))]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
# KLayout stamps the library and every cell with the time of writing. Those
# dates are left out, so that one DEF always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds: {args.out} with {len(masters)} cells under {args.top}")
