#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : hand-off LEF abstract against the layout rules
# =============================================================================
import argparse
import fnmatch
import re
import sys

from check_floorplan import CheckError, read_settings, tcl_list

DROPPED = {"V7", "M8", "V8", "M9"}
METALS = [f"M{index}" for index in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOUCH = 0.001


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_abstract(path):
    macro = {"pins": {}, "obstructions": {}, "layers": set()}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if "size" not in macro:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    return macro


def read_die(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / 1000.0, (y1 - y0) / 1000.0
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path} has no DIEAREA ahead of its components")


# Port bits of the netlist's top module, from its declarations
def read_ports(path):
    ports = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\($", line):
                if ports:
                    break
    return ports


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline(macro, die, faults):
    width, height = macro["size"]
    if abs(width - die[0]) > TOUCH or abs(height - die[1]) > TOUCH:
        faults.append(f"size {width} x {height} is not the die's {die[0]} x {die[1]}")


def check_layers(macro, faults):
    above = sorted(macro["layers"] & DROPPED)
    if above:
        faults.append(f"layers above M7: {', '.join(above)}")
    for metal in METALS:
        if not macro["obstructions"].get(metal):
            faults.append(f"no obstruction on {metal}")


def check_supplies(macro, settings, faults):
    strap = dict(zip(*[iter(tcl_list(settings["m7_strap"]))] * 2))
    width = float(strap["width"])
    size = macro["size"]
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer != "M7":
                faults.append(f"{name} has a shape on {layer}")
                continue
            narrow, index = min((x1 - x0, 0), (y1 - y0, 1))
            long = max(x1 - x0, y1 - y0)
            if abs(narrow - width) > TOUCH or long < 0.9 * size[1 - index]:
                faults.append(f"{name} shape ({x0} {y0} {x1} {y1}) is not an M7 strap of {width} um across the die")


def check_signals(macro, settings, ports, faults):
    rules = tcl_list(settings["pin_sides"])
    rules = [rules[index:index + 4] for index in range(0, len(rules), 4)]
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - ports):
        faults.append(f"pin {name} is no port of the netlist")
    for name, pin in sorted(signals.items()):
        expected = next((side for pattern, side, *_ in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            faults.append(f"pin {name} has no side in the settings")
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            faults.append(f"pin {name} has no direction")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in METALS:
                faults.append(f"pin {name} is on {layer}")
            touches = {"west": x0 <= TOUCH, "east": x1 >= width - TOUCH,
                       "south": y0 <= TOUCH, "north": y1 >= height - TOUCH}
            if not touches[expected]:
                sides = [side for side, hit in touches.items() if hit] or ["no"]
                faults.append(f"pin {name} touches the {' and '.join(sides)} edge, not {expected}")


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die")
    parser.add_argument("--netlist", required=True, help="hand-off netlist, for the ports")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        macro = read_abstract(args.lef)
        die = read_die(args.def_file)
        ports = read_ports(args.netlist)
        settings = read_settings(args.settings)
    except (CheckError, OSError, ValueError) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    if not ports:
        print(f"abstract: FAIL, no ports in {args.netlist}")
        return 1

    faults = []
    check_outline(macro, die, faults)
    check_layers(macro, faults)
    check_supplies(macro, settings, faults)
    check_signals(macro, settings, ports, faults)

    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values())
    straps = {name: len(macro["pins"][name]["shapes"]) for name in SUPPLIES if name in macro["pins"]}
    print(f"{'macro':<14} {macro.get('name')}, {macro['size'][0]} x {macro['size'][1]} um")
    print(f"{'signal pins':<14} {signals} of {len(ports)} ports")
    print(f"{'supply pins':<14} " + ", ".join(f"{name} {count} M7 straps" for name, count in straps.items()))
    print(f"{'obstructions':<14} " + " ".join(sorted(macro["obstructions"])))
    print(f"{'layers':<14} " + " ".join(sorted(macro["layers"])))
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"abstract: FAIL, {len(faults)} faults")
        return 1
    print("abstract: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
