#!/usr/bin/env python3
# =============================================================================
# gds_xor.py : layer-by-layer XOR of two GDS layouts
# =============================================================================
# Exit status: 0 when every layer is the same, 1 when any layer differs, 2
# when a file cannot be read or has no top cell of the given name.
import argparse
import sys
import time

import klayout.db as db


def fail(message):
    sys.stderr.write(f"gds_xor: {message}\n")
    sys.exit(2)


parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS layouts.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="table of the layers, written as well as printed")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
layouts = []
for path in (args.first, args.second):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    layouts.append(layout)

if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

# -----------------------------------------------------------------------------
# XOR of polygons and comparison of texts, one layer at a time
# -----------------------------------------------------------------------------
# The regions stay hierarchical, so that the cells are compared once each and
# only the routing in the top cell is compared flat.
store = db.DeepShapeStore()
store.threads = args.threads


def shapes(layout, layer):
    index = layout.find_layer(*layer)
    top = layout.cell(args.top)
    if index is None:
        return db.Region(), set()
    polygons = db.Region(top.begin_shapes_rec(index), store)
    texts = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return polygons, texts


rows = []
start = time.time()
for layer in sorted(layers):
    polygons_a, texts_a = shapes(layouts[0], layer)
    polygons_b, texts_b = shapes(layouts[1], layer)
    difference = polygons_a ^ polygons_b
    rows.append((layer, polygons_a.count(), polygons_b.count(), difference.count(),
                 len(texts_a), len(texts_b), len(texts_a ^ texts_b)))

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
lines = [f"{'layer':<9} {'polygons A':>12} {'polygons B':>12} {'xor':>8} "
         f"{'texts A':>9} {'texts B':>9} {'text diff':>9}"]
for (layer, datatype), count_a, count_b, count_xor, text_a, text_b, text_diff in rows:
    lines.append(f"{layer:>4}/{datatype:<4} {count_a:>12} {count_b:>12} {count_xor:>8} "
                 f"{text_a:>9} {text_b:>9} {text_diff:>9}")
differing = [row for row in rows if row[3] or row[6]]
lines.append(f"{len(rows)} layers, {len(differing)} differ "
             f"({time.time() - start:.0f} s, {args.threads} threads)")
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as stream:
        stream.write(text + "\n")
sys.exit(1 if differing else 0)
