#!/usr/bin/env python3
# =============================================================================
# check_layers.py : nothing above M7 in the GDS
# =============================================================================
import sys

import klayout.db as db

# GDS numbers of the layers that the seven-layer stack drops
DROPPED = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}

# Layers that every routed block draws on, so that an empty read cannot pass
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def shape_count(layout, top, index):
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: check_layers.py GDS\n")
        return 2
    layout = db.Layout()
    try:
        layout.read(argv[1])
    except RuntimeError as error:
        print(f"layers: FAIL, {argv[1]} cannot be read ({error})")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"layers: FAIL, {len(tops)} top cells in {argv[1]}")
        return 1
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = shape_count(layout, top, index)
        if count:
            found[info.layer] = found.get(info.layer, 0) + count

    failures = 0
    print(f"{'layer':<6} {'gds':>4} {'shapes':>10}")
    for number, name in sorted(ROUTING.items()):
        print(f"{name:<6} {number:>4} {found.get(number, 0):>10}")
    for number, name in sorted(DROPPED.items()):
        count = found.get(number, 0)
        print(f"{name:<6} {number:>4} {count:>10}{'  FAIL' if count else ''}")
        failures += count > 0
    if not all(found.get(number) for number in ROUTING):
        print("layers: FAIL, some routing layer holds no shape")
        return 1
    if failures:
        print(f"layers: FAIL, {failures} dropped layers hold shapes")
        return 1
    print("layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
