#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# =============================================================================
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ORIENT_ALLOWED = {"N", "S", "FN", "FS"}
PINS_WEST = {"N", "FS"}
BUFFER_CELLS = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATES = ("ICG",)
SPARE_PREFIX = "spare_"
ROW_HEIGHT = 0.27
LIMITS = "signoff/sru.limits.toml"


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"settings {path} do not evaluate: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    result = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts $item }}\n",
                            capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"not a Tcl list: {text[:60]}")
    return result.stdout.split()


def read_lef(paths):
    layers = []
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            layers.append((match.group(1), match.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return layers, cells


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [],
              "components": {}, "pins": {}, "nets": {}, "layers": set()}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "placed": place is not None,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        design["layers"].update(layers)
        design["pins"][name] = {
            "net": net, "special": "+ SPECIAL" in rest,
            "direction": direction.group(1) if direction else "INOUT",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for name in ("SPECIALNETS", "NETS"):
        body = section(name)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+([A-Za-z]\w*)", body))
    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def core_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    return x0, y0, x1, y1


def area_of(name, component, cells):
    cell = cells.get(component["master"])
    if cell is None:
        raise CheckError(f"{name} has master {component['master']}, which no LEF gives")
    return cell["width"] * cell["height"]


def box_of(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(design, placed, cells, settings, faults, notes):
    x0, y0, x1, y1 = core_box(design)
    core_height = max(row[1] for row in design["rows"]) + ROW_HEIGHT - y0
    core_area = (x1 - x0) * core_height
    used = 0.0
    for name, component in design["components"].items():
        area = area_of(name, component, cells)
        if component["master"].startswith("TAPCELL"):
            continue
        used += area

    # Spare cells join after global placement, so only the placed DEF has them
    spares = [(name, component) for name, component in placed["components"].items()
              if name.startswith(SPARE_PREFIX) and name not in design["components"]]
    used += sum(area_of(name, component, cells) for name, component in spares)
    utilization = used / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    notes.append(f"utilization at floorplan {100 * utilization:.1f}% "
                 f"(target {100 * target:.0f} +/- {100 * tolerance:.0f})")
    if spares:
        notes.append(f"utilization counts {len(spares)} spare and tie cells of the placed DEF")
    if abs(utilization - target) > tolerance + 1e-9:
        faults.append(f"utilization {100 * utilization:.1f}% is off the target {100 * target:.0f}%")


def check_macros(design, cells, settings, faults, notes):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    core = core_box(design)
    core = (core[0], core[1], core[2], max(row[1] for row in design["rows"]) + ROW_HEIGHT)
    macros = {name: component for name, component in design["components"].items()
              if cells[component["master"]]["class"] == "BLOCK"}
    if not macros:
        faults.append("no macros")
    notes.append(f"{len(macros)} macros")
    boxes = {}
    for name, macro in macros.items():
        if not macro["placed"]:
            faults.append(f"{name} is not placed")
            continue
        if macro["orient"] not in ORIENT_ALLOWED:
            faults.append(f"{name} is turned ({macro['orient']})")
        box = box_of(macro, cells)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
        box = boxes[first]
        if macros[first]["orient"] in PINS_WEST:
            lane = (box[0] - channel, box[1], box[0], box[3])
        else:
            lane = (box[2], box[1], box[2] + channel, box[3])
        if lane[0] < core[0] - 1e-6 or lane[2] > core[2] + 1e-6:
            faults.append(f"{first} has less than {channel} um between its pins and the core edge")
        for other in names:
            if other != first and overlaps(lane, boxes[other]):
                faults.append(f"{first} has less than {channel} um between its pins and {other}")
    return boxes, halo


def check_keep_outs(design, cells, boxes, halo, faults):
    kept_out = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                for name, box in boxes.items()}
    crowded = {}
    for name, component in design["components"].items():
        if name in boxes or not component["placed"]:
            continue
        box = box_of(component, cells)
        for macro, area in kept_out.items():
            if overlaps(box, area):
                crowded.setdefault(macro, []).append(name)
    for macro, names in sorted(crowded.items()):
        faults.append(f"{len(names)} cells in the halo of {macro}, such as {names[0]}")
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")


def check_pins(design, settings, faults):
    rules = tcl_list(settings["pin_sides"])
    rules = [rules[index:index + 4] for index in range(0, len(rules), 4)]
    x0, y0, x1, y1 = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        expected = next((side for pattern, side, *_ in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            faults.append(f"port {name} has no side in the settings")
            continue
        if pin["x"] is None:
            faults.append(f"port {name} is not placed")
            continue
        distance = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distance, key=distance.get)
        if side != expected:
            faults.append(f"port {name} is on the {side} edge, not {expected}")


def check_layers(design, layers, settings, limits, faults, notes):
    top = limits["routing"]["top_layer"]
    routing = [name for name, kind in layers if kind == "ROUTING"]
    every = [name for name, _ in layers]
    if top not in routing:
        raise CheckError(f"the platform has no layer {top}")
    above = every[every.index(top) + 1:]
    if above:
        faults.append(f"the platform has layers above {top}: {' '.join(above)}")
    notes.append(f"platform routing layers {' '.join(routing)}")
    for key in ("max_routing_layer", "pin_layer_horizontal", "pin_layer_vertical"):
        if settings[key] not in routing or routing.index(settings[key]) > routing.index(top):
            faults.append(f"setting {key} = {settings[key]} lies above {top}")
    wrong = sorted(name for name in design["layers"] if name not in every[:every.index(top) + 1])
    if wrong:
        faults.append(f"the layout draws on {' '.join(wrong)}")


def connect(design, cells):
    loads = {}
    driver = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            if master is None:
                raise CheckError(f"net {net} names an unknown instance {inst}")
            direction = cells[master]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return {"driver": driver, "loads": loads, "net_of": net_of}


def clock_port(design, links, inst):
    net = links["net_of"].get((inst, "CLK"))
    for _ in range(64):
        if net is None or net not in links["driver"]:
            return None
        source, pin = links["driver"][net]
        if source == "PIN":
            return pin
        cell = design["components"][source]["master"]
        if cell.startswith(CLOCK_GATES):
            net = links["net_of"].get((source, "CLK"))
        elif cell.startswith(BUFFER_CELLS):
            net = links["net_of"].get((source, "A"))
        else:
            return None
    return None


def walk_chains(design, links, count, faults):
    """Members of each chain from its scan_in port, as (chain, members)."""
    def master(inst):
        return design["components"][inst]["master"]

    def next_stops(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in links["loads"].get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and master(inst).startswith(BUFFER_CELLS) and pin == "A":
                    out = links["net_of"].get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    in_chain = set()
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            faults.append(f"no port {port}")
            continue
        stops = next_stops(design["pins"][port]["net"])
        members = []
        while True:
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(members)} registers")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if inst in in_chain or inst in members:
                faults.append(f"chain {chain} meets {inst} twice")
                break
            members.append(inst)
            stops = next_stops(links["net_of"].get((inst, "QN")))
        in_chain.update(members)
        yield chain, members


def check_chains(design, cells, settings, clocks, faults, notes):
    count = int(settings["scan_chain_count"])
    if len(clocks) != count:
        faults.append(f"{len(clocks)} chain clocks planned for {count} chains")
    sync_pattern = "*u_sync*stage1*"
    links = connect(design, cells)

    # Spare flip-flops hold no state and stay off the chains
    scan_cells = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF") and not name.startswith(SPARE_PREFIX)}
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFF")]
    if plain:
        faults.append(f"{len(plain)} registers are not scan flip-flops, such as {plain[0]}")
    in_chain = set()
    lengths = {}
    for chain, members in walk_chains(design, links, count, faults):
        domains = {clock_port(design, links, inst) for inst in members}
        planned = clocks[chain] if chain < len(clocks) else None
        if len(domains) > 1:
            faults.append(f"chain {chain} mixes the clocks {' '.join(sorted(str(d) for d in domains))}")
        elif members and domains != {planned}:
            faults.append(f"chain {chain} runs on {domains.pop()}, planned {planned}")
        if members and fnmatch.fnmatchcase(members[-1], sync_pattern):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        in_chain.update(members)
        lengths.setdefault(planned, []).append(len(members))
    left_out = scan_cells - in_chain
    if left_out:
        faults.append(f"{len(left_out)} scan flip-flops are in no chain, such as {sorted(left_out)[0]}")
    for clock, sizes in sorted(lengths.items(), key=lambda item: str(item[0])):
        notes.append(f"chains on {clock}: {len(sizes)} of {min(sizes)} to {max(sizes)} registers")
        if max(sizes) - min(sizes) > 1:
            faults.append(f"chains on {clock} are not balanced ({min(sizes)} to {max(sizes)})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def report(script, notes, faults):
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{script}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--limits", default=LIMITS)
    args = parser.parse_args()

    faults = []
    notes = []
    try:
        settings = read_settings(args.settings)
        clocks = tcl_list(read_settings(args.chains)["scan_chain_clocks"])
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        tech = os.path.join(args.platform, "asap7_tech_7m.lef")
        cell_lefs = tcl_list(settings["cell_lefs"])
        layers, _ = read_lef([tech])
        _, cells = read_lef(cell_lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)

        check_utilization(floorplan, placed, cells, settings, faults, notes)
        boxes, halo = check_macros(placed, cells, settings, faults, notes)
        check_keep_outs(placed, cells, boxes, halo, faults)
        check_pins(placed, settings, faults)
        check_layers(placed, layers, settings, limits, faults, notes)
        check_chains(placed, cells, settings, clocks, faults, notes)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2

    return report("check_floorplan", notes, faults)


if __name__ == "__main__":
    sys.exit(main())
