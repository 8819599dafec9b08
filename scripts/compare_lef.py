#!/usr/bin/env python3
# =============================================================================
# compare_lef.py : outline and pins of two LEF abstracts
# =============================================================================
import argparse
import difflib
import sys

from check_floorplan import CheckError, report

GEOMETRY = {"RECT", "POLYGON", "PATH", "VIA"}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def number_text(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return word


def read_lef(path):
    """The macro's outline and pins, and for each line the part it belongs to."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    macro = {"name": None, "size": None, "pins": {}, "order": []}
    parts = []
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        keyword = words[0] if words else ""
        part = "other"
        if keyword == "MACRO":
            macro["name"] = words[1]
            part = "outline"
        elif keyword == "SIZE" and pin is None:
            macro["size"] = " ".join(words[1:])
            part = "outline"
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            macro["order"].append(words[1])
            part = "pin"
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                part = "pin"
            elif keyword == "USE":
                pin["use"] = words[1]
                part = "pin"
            elif keyword == "LAYER":
                layer = words[1]
                part = "pin"
            elif keyword in GEOMETRY:
                pin["shapes"].append((layer, " ".join(number_text(word) for word in words)))
                part = "pin"
            elif keyword in ("PORT", "END"):
                part = "pin"
                if keyword == "END" and len(words) > 1 and macro["order"][-1] == words[1]:
                    pin = None
        parts.append(part)
    if macro["name"] is None or macro["size"] is None:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return macro, lines, parts


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare_outline(first, second, faults):
    if first["name"] != second["name"]:
        faults.append(f"outline: macro {first['name']} against {second['name']}")
    if first["size"] != second["size"]:
        faults.append(f"outline: SIZE {first['size']} against {second['size']}")


def compare_pins(first, second, notes, faults):
    missing = [name for name in first["order"] if name not in second["pins"]]
    added = [name for name in second["order"] if name not in first["pins"]]
    if missing:
        faults.append(f"pins: {len(missing)} pins only in the first, such as {missing[0]}")
    if added:
        faults.append(f"pins: {len(added)} pins only in the second, such as {added[0]}")
    common = [name for name in first["order"] if name in second["pins"]]
    if common != [name for name in second["order"] if name in first["pins"]]:
        faults.append("pins: the pins are in another order")

    turned = []
    moved = []
    for name in common:
        pin_a, pin_b = first["pins"][name], second["pins"][name]
        if (pin_a["direction"], pin_a["use"]) != (pin_b["direction"], pin_b["use"]):
            turned.append(f"{name} ({pin_a['direction']} {pin_a['use']} against {pin_b['direction']} {pin_b['use']})")
        if sorted(pin_a["shapes"]) != sorted(pin_b["shapes"]):
            moved.append(name)
    notes.append(f"pins: {len(first['order'])} and {len(second['order'])}, "
                 f"{sum(len(first['pins'][name]['shapes']) for name in common)} shapes on the common ones")
    if turned:
        faults.append(f"pins: {len(turned)} pins change direction or use, such as {turned[0]}")
    for name in moved:
        shapes_a = sorted(first["pins"][name]["shapes"])
        shapes_b = sorted(second["pins"][name]["shapes"])
        only_a = [shape for shape in shapes_a if shape not in shapes_b]
        only_b = [shape for shape in shapes_b if shape not in shapes_a]
        first_shape = f"{only_a[0][0]} {only_a[0][1]}" if only_a else "none"
        second_shape = f"{only_b[0][0]} {only_b[0][1]}" if only_b else "none"
        faults.append(f"pins: shapes of {name} differ, {first_shape} against {second_shape}")


def other_lines(text_a, parts_a, text_b, parts_b, notes):
    """Differing lines outside the outline and pins, which are listed only."""
    count = 0
    matcher = difflib.SequenceMatcher(None, text_a, text_b, autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            continue
        for index in range(a0, a1):
            if parts_a[index] == "other":
                notes.append(f"other: first line {index + 1}: {text_a[index].strip()}")
                count += 1
        for index in range(b0, b1):
            if parts_b[index] == "other":
                notes.append(f"other: second line {index + 1}: {text_b[index].strip()}")
                count += 1
    notes.append(f"other: {count} differing lines outside the outline and pins")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    try:
        first, text_a, parts_a = read_lef(args.first)
        second, text_b, parts_b = read_lef(args.second)
    except (CheckError, OSError, IndexError) as error:
        print(f"compare_lef: FAIL (cannot compare: {error})")
        return 2

    notes = [f"outline: {first['name']} SIZE {first['size']}"]
    faults = []
    compare_outline(first, second, faults)
    compare_pins(first, second, notes, faults)
    other_lines(text_a, parts_a, text_b, parts_b, notes)
    return report("compare_lef", notes, faults)


if __name__ == "__main__":
    sys.exit(main())
