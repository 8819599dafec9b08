#!/usr/bin/env python3
# =============================================================================
# check_straps.py : power strap share of the tracks on M4 to M7
# =============================================================================
import argparse
import sys

from def_reader import LayoutError, read_def, read_lef_layers, special_wires

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6", "M7"])
parser.add_argument("--strap-layers", nargs="+", default=["M5", "M6", "M7"],
                    help="layers on which the grid must have straps")
parser.add_argument("--limit", type=float, default=0.20)
args = parser.parse_args()

try:
    layout = read_def(args.def_file)
    layers = read_lef_layers(args.tech_lef)
    wires = special_wires(layout)
except (LayoutError, OSError) as error:
    print(f"straps: FAIL, {error}")
    sys.exit(1)

x1, y1, x2, y2 = layout["core"]
failures = 0
print(f"{'layer':<6} {'tracks':>7} {'straps':>7} {'blocked':>8} {'share':>7}")
for name in args.layers:
    if name not in layers or name not in layout["tracks"]:
        print(f"straps: FAIL, {name} has no tracks or no rules")
        sys.exit(1)
    vertical = layers[name]["direction"] == "VERTICAL"
    spacing = layers[name]["spacing"]
    low, high = (x1, x2) if vertical else (y1, y2)
    span = (y2 - y1) if vertical else (x2 - x1)

    # Tracks that cross the core in the layer's own direction
    axis = "X" if vertical else "Y"
    positions = set()
    for track_axis, start, count, step in layout["tracks"][name]:
        if track_axis == axis:
            positions.update(round(start + index * step, 4) for index in range(count))
    positions = sorted(position for position in positions if low <= position <= high)
    if not positions:
        print(f"straps: FAIL, no {name} track lies in the core")
        sys.exit(1)

    # A strap runs over half the core or more, and blocks every track that it
    # or its spacing covers.
    straps = []
    for net, layer, width, ax, ay, bx, by in wires:
        if layer != name:
            continue
        length = abs(by - ay) if vertical else abs(bx - ax)
        if length < span / 2:
            continue
        centre = ax if vertical else ay
        straps.append((centre - width / 2 - spacing, centre + width / 2 + spacing))
    blocked = sum(1 for position in positions if any(a < position < b for a, b in straps))
    share = blocked / len(positions)
    verdict = "FAIL" if share > args.limit else ""
    print(f"{name:<6} {len(positions):>7} {len(straps):>7} {blocked:>8} {100 * share:>6.1f}%  {verdict}")
    if share > args.limit:
        failures += 1
    if name in args.strap_layers and not straps:
        print(f"straps: FAIL, {name} has no straps, so the grid was not read")
        sys.exit(1)

if failures:
    print(f"straps: FAIL, {failures} layers over {100 * args.limit:.0f}% of their tracks")
    sys.exit(1)
print("straps: pass")
