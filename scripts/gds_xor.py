#!/usr/bin/env python3
# =============================================================================
# gds_xor.py : layer-by-layer XOR of two GDS layouts
# =============================================================================
# Exit status: 0 when every layer is the same, 1 when any layer differs, 2
# when a file cannot be read or has no top cell of the given name. With
# --same, only the named layers decide, and the others are reported.
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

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
parser.add_argument("--layer-map", help="KLayout layer properties (.lyp) that name the GDS layers")
parser.add_argument("--same", nargs="+", metavar="LAYER",
                    help="layers of the map that must not differ, such as M5 V4 Active")
args = parser.parse_args()
if args.same and not args.layer_map:
    fail("--same needs --layer-map")


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------
# Each entry of the map reads "19 / 0 M1 drawing" with its source "19/0@1". A
# layer name covers every datatype of its GDS layer number.
def read_layer_map(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = (label.group(1), label.group(2).strip())
    if not names:
        fail(f"{path} names no GDS layer")
    return names


layer_names = read_layer_map(args.layer_map) if args.layer_map else {}
masks = {}
for (number, _), (name, _) in layer_names.items():
    masks.setdefault(number, name)
unknown = [name for name in args.same or [] if name not in masks.values()]
if unknown:
    fail(f"{args.layer_map} has no layer {' '.join(unknown)}")
kept = {number for number, name in masks.items() if name in (args.same or [])}


def layer_name(layer, datatype):
    if (layer, datatype) in layer_names:
        return " ".join(layer_names[(layer, datatype)]).strip()
    return f"{masks[layer]} {datatype}" if layer in masks else "-"


def mask_name(layer):
    return masks.get(layer, str(layer))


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
named = bool(layer_names)
lines = [f"{'layer':<9} " + (f"{'name':<16} " if named else "")
         + f"{'polygons A':>12} {'polygons B':>12} {'xor':>8} {'texts A':>9} {'texts B':>9} {'text diff':>9}"
         + ("  result" if named else "")]
for (layer, datatype), count_a, count_b, count_xor, text_a, text_b, text_diff in rows:
    line = f"{layer:>4}/{datatype:<4} " + (f"{layer_name(layer, datatype):<16} " if named else "")
    line += f"{count_a:>12} {count_b:>12} {count_xor:>8} {text_a:>9} {text_b:>9} {text_diff:>9}"
    if named:
        result = "differs" if count_xor or text_diff else "same"
        line += f"  {result}{' (kept)' if layer in kept else ''}"
    lines.append(line)
differing = [row for row in rows if row[3] or row[6]]
lines.append(f"{len(rows)} layers, {len(differing)} differ "
             f"({time.time() - start:.0f} s, {args.threads} threads)")

# The masks to make again, one for each GDS layer number that differs
if named:
    changed = sorted({layer for (layer, _), *_ in differing})
    lines.append(f"differing layers: {' '.join(mask_name(layer) for layer in changed) or 'none'}")

# Only the kept layers decide
failed = differing
if args.same:
    failed = [row for row in differing if row[0][0] in kept]
    broken = sorted({row[0][0] for row in failed})
    lines.append(f"kept layers: {' '.join(args.same)}")
    lines.append(f"FAIL: same: kept layers differ: {' '.join(mask_name(layer) for layer in broken)}" if failed
                 else "same: no kept layer differs")
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as stream:
        stream.write(text + "\n")
sys.exit(1 if failed else 0)
