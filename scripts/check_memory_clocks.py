#!/usr/bin/env python3
# =============================================================================
# check_memory_clocks.py : every memory macro clocked by its own gate
# =============================================================================
import argparse
import os
import re
import sys

from check_floorplan import CheckError, box_of, clock_port, connect, read_def, read_lef

MEMORY_CELLS = ("fakeram_",)
GATE_CELLS = ("ICG",)
REPEATERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
TIE_LEVELS = {"TIELO": 0, "TIEHI": 1}
MEMORY_CLOCK_PIN = "clk"
MEMORY_CLOCK_PORT = "core_clk"
SCAN_ENABLE = "scan_en"


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def pin_centres(paths, masters, pin):
    """Centre of the named pin's shapes in each master, in the master's frame."""
    centres = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            if name not in masters:
                continue
            found = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*$(.*?)^\s*END\s+{re.escape(pin)}\s*$",
                              body, re.M | re.S)
            if found is None:
                continue
            rects = [[float(value) for value in rect]
                     for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", found.group(1))]
            if rects:
                centres[name] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
    return centres


def ground_pins(path):
    """(instance, pin) pairs that a ground special net names."""
    pins = set()
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if "USE GROUND" in text:
                    head = text.split("+")[0]
                    pins.update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins


def placed_point(component, cell, point):
    """A point of a master in the layout, after the placement's orientation."""
    x, y = point
    width, height = cell["width"], cell["height"]
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[component["orient"]]
    return component["x"] + moved[0], component["y"] + moved[1]


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
def source_of(design, links, net):
    """Driver before a net's repeaters, as (driver, inversions); driver is None when open."""
    inversions = 0
    for _ in range(64):
        if net is None or net not in links["driver"]:
            return None, inversions
        inst, pin = links["driver"][net]
        if inst == "PIN":
            return (inst, pin), inversions
        master = design["components"][inst]["master"]
        if master.startswith(REPEATERS):
            net = links["net_of"].get((inst, "A"))
        elif master.startswith(INVERTERS):
            inversions += 1
            net = links["net_of"].get((inst, "A"))
        else:
            return (inst, pin), inversions
    return None, inversions


def describe(design, driver):
    if driver is None:
        return "nothing"
    inst, pin = driver
    if inst == "PIN":
        return f"port {pin}"
    return f"{design['components'][inst]['master']} {plain(inst)} {pin}"


def tie_level(design, driver, inversions):
    if driver is None or driver[0] == "PIN":
        return None
    master = design["components"][driver[0]]["master"]
    for prefix, level in TIE_LEVELS.items():
        if master.startswith(prefix):
            return level ^ (inversions % 2)
    return None


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
def check_gate(design, links, grounded, gate, faults):
    name = plain(gate)
    test_net = links["net_of"].get((gate, "SE"))
    driver, inversions = source_of(design, links, test_net)
    on_ground = test_net is None and (gate, "SE") in grounded
    if driver == ("PIN", SCAN_ENABLE):
        faults.append(f"test-pin: {name} SE is on {SCAN_ENABLE} (net {plain(test_net)})")
    elif not on_ground and tie_level(design, driver, inversions) != 0:
        faults.append(f"test-pin: {name} SE is not tied low, it comes from {describe(design, driver)}")

    enable_net = links["net_of"].get((gate, "ENA"))
    driver, inversions = source_of(design, links, enable_net)
    if driver == ("PIN", SCAN_ENABLE):
        faults.append(f"enable: {name} ENA is on {SCAN_ENABLE} (net {plain(enable_net)})")
    elif driver is None or tie_level(design, driver, inversions) is not None:
        faults.append(f"enable: {name} ENA comes from {describe(design, driver)}, not a request")

    port = clock_port(design, links, gate)
    if port != MEMORY_CLOCK_PORT:
        faults.append(f"clock: {name} CLK is not on the {MEMORY_CLOCK_PORT} tree (reaches {port or 'no port'})")


def check(design, cells, lefs, grounded, expected, limit):
    faults = []
    rows = []
    links = connect(design, cells)
    memories = sorted(name for name, component in design["components"].items()
                      if component["master"].startswith(MEMORY_CELLS))
    if len(memories) != expected:
        faults.append(f"count: {len(memories)} memory macros, {expected} expected")
    masters = {design["components"][name]["master"] for name in memories}
    centres = pin_centres(lefs, masters, MEMORY_CLOCK_PIN)
    missing = sorted(masters - set(centres))
    if missing:
        raise CheckError(f"no LEF gives {missing[0]} pin {MEMORY_CLOCK_PIN}")

    checked = set()
    for memory in memories:
        name = plain(memory)
        component = design["components"][memory]
        net = links["net_of"].get((memory, MEMORY_CLOCK_PIN))
        driver = links["driver"].get(net) if net else None
        if net is None:
            faults.append(f"own-gate: {name} {MEMORY_CLOCK_PIN} is open")
            rows.append((name, "-", None))
            continue
        gate = driver[0] if driver else None
        if gate is None or gate == "PIN" or not design["components"][gate]["master"].startswith(GATE_CELLS):
            faults.append(f"own-gate: {name} {MEMORY_CLOCK_PIN} is driven by {describe(design, driver)}, "
                          f"not a clock gate")
            rows.append((name, describe(design, driver).rsplit(" ", 1)[0], None))
            continue

        others = [f"{plain(inst)} {load_pin}" for inst, load_pin in links["loads"].get(net, [])
                  if (inst, load_pin) != (memory, MEMORY_CLOCK_PIN)]
        if others:
            faults.append(f"shared: {name} shares gate {plain(gate)} (net {plain(net)}) with "
                          f"{len(others)} more pins, such as {sorted(others)[0]}")
        if gate not in checked:
            check_gate(design, links, grounded, gate, faults)
            checked.add(gate)

        distance = None
        unplaced = [plain(inst) for inst in (memory, gate) if not design["components"][inst]["placed"]]
        if unplaced:
            faults.append(f"distance: {unplaced[0]} is not placed")
        elif not others:
            pin_x, pin_y = placed_point(component, cells[component["master"]], centres[component["master"]])
            box = box_of(design["components"][gate], cells)
            distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
            if distance > limit:
                faults.append(f"distance: {plain(gate)} is {distance:.1f} um from {name} {MEMORY_CLOCK_PIN}, "
                              f"above {limit:g} um")
        rows.append((name, plain(gate), distance))
    return memories, rows, faults


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--macros", type=int, default=26, help="memory macros expected")
    parser.add_argument("--distance", type=float, default=20.0,
                        help="largest gate to clock pin distance, Manhattan, um")
    args = parser.parse_args()

    try:
        for path in args.lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing LEF {path}")
        _, cells = read_lef(args.lefs)
        design = read_def(args.def_file)
        memories, rows, faults = check(design, cells, args.lefs, ground_pins(args.def_file),
                                       args.macros, args.distance)
    except (CheckError, KeyError, OSError) as error:
        print(f"check_memory_clocks: FAIL, cannot check: {error}")
        return 1

    width = max([len(row[0]) for row in rows] + [6])
    gate_width = max([len(row[1]) for row in rows] + [12])
    print(f"{'macro':<{width}}  {'clock driver':<{gate_width}}  {'distance_um':>11}")
    for name, gate, distance in rows:
        shown = f"{distance:.2f}" if distance is not None else "-"
        print(f"{name:<{width}}  {gate:<{gate_width}}  {shown:>11}")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"check_memory_clocks: FAIL ({len(faults)} faults)")
        return 1
    print(f"check_memory_clocks: PASS ({len(memories)} macros, each on its own gate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
