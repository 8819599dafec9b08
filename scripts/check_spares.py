#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cells of a placed or final layout
# =============================================================================
import argparse
import math
import sys
from bisect import bisect_right
from collections import Counter
from itertools import accumulate

from check_floorplan import (ROW_HEIGHT, SPARE_PREFIX, CheckError, box_of, clock_port, connect,
                             read_def, read_lef, read_settings, report, tcl_list, walk_chains)

TIE_CELLS = ("TIEHI", "TIELO")
SPARE_CLOCK = "core_clk"
SAMPLE_STEP = 1.0
USES_HEADER = ["instance", "pin", "net", "function"]
UNSCANNED_REASON = "used by the metal-only change, which makes no scan connection"


def add_fault(faults, rule, names, what):
    if names:
        faults.append(f"{rule}: {len(names)} {what}, such as {sorted(names)[0]}")


def centre_of(component, cells):
    box = box_of(component, cells)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def tied(design, links, net):
    source = links["driver"].get(net, ("PIN", None))[0]
    return source != "PIN" and design["components"][source]["master"].startswith(TIE_CELLS)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_spares(layout_path, settings_path):
    settings = read_settings(settings_path)
    for key in ("cell_lefs", "scan_chain_count", "spare_count_min", "spare_reach"):
        if key not in settings:
            raise CheckError(f"{settings_path} sets no {key}")
    limits = {
        "chains": int(settings["scan_chain_count"]),
        "minimum": int(settings["spare_count_min"]),
        "reach": float(settings["spare_reach"]),
    }
    _, cells = read_lef(tcl_list(settings["cell_lefs"]))
    design = read_def(layout_path)
    if not design["rows"]:
        raise CheckError(f"{layout_path} has no rows")
    named = sorted(name for name in design["components"] if name.startswith(SPARE_PREFIX))
    for name in named:
        if design["components"][name]["master"] not in cells:
            raise CheckError(f"{name} has master {design['components'][name]['master']}, which no LEF gives")
    ties = {name for name in named if design["components"][name]["master"].startswith(TIE_CELLS)}
    spares = [name for name in named if name not in ties]
    if not spares:
        raise CheckError(f"{layout_path} has no spare cells")
    return {
        "limits": limits,
        "cells": cells,
        "design": design,
        "links": connect(design, cells),
        "named": named,
        "ties": ties,
        "spares": spares,
        "flops": [name for name in spares if "CLK" in cells[design["components"][name]["master"]]["pins"]],
        "used": set(),
        "listed": {},
        "listed_inputs": set(),
    }


def read_uses(path):
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue

            # The function text is free, so only the first three commas split
            fields = [field.strip() for field in line.split(",", 3)]
            if header is None:
                header = fields
                if header != USES_HEADER:
                    raise CheckError(f"{path}:{number} has the header {line}, not {','.join(USES_HEADER)}")
                continue
            if len(fields) != 4 or not all(fields[:3]):
                raise CheckError(f"{path}:{number} is not instance,pin,net,function")
            instance, pin, net, function = fields
            rows.append({"instance": instance, "pin": pin, "net": net, "function": function, "line": number})
    if header is None:
        raise CheckError(f"{path} has no header line")
    return rows


def def_name(name, known):
    """The name as the DEF writes it, with its brackets escaped where needed."""
    name = name.lstrip("\\")
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return escaped if name not in known and escaped in known else name


def add_uses(layout, rows):
    design, cells, links = layout["design"], layout["cells"], layout["links"]
    spares = set(layout["spares"])
    for row in rows:
        row["instance"] = def_name(row["instance"], design["components"])
        row["net"] = def_name(row["net"], design["nets"])
        component = design["components"].get(row["instance"])
        row["direction"] = cells[component["master"]]["pins"].get(row["pin"]) if component else None
        row["spare"] = row["instance"] in spares

    # A spare is used when any of its outputs is on a net
    used = set()
    for name in layout["spares"]:
        master = design["components"][name]["master"]
        for pin, direction in cells[master]["pins"].items():
            if direction == "OUTPUT" and (name, pin) in links["net_of"]:
                used.add(name)
    layout["uses"] = rows
    layout["used"] = used
    layout["listed"] = {}
    for row in rows:
        if row["spare"] and row["direction"]:
            layout["listed"].setdefault(row["instance"], []).append(row)
    layout["listed_inputs"] = {(row["instance"], row["pin"]) for row in rows
                               if row["spare"] and row["direction"] == "INPUT"}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_count(layout, figures, faults):
    count = len(layout["spares"])
    minimum = layout["limits"]["minimum"]
    if "uses" not in layout:
        figures.append(f"count: {count} spare cells (at least {minimum})")
        if count < minimum:
            faults.append(f"count: {count} spare cells, fewer than {minimum}")
        return

    # After a metal-only change the minimum holds for the spares left unused
    unused = count - len(layout["used"])
    figures.append(f"count: {count} spare cells, {unused} of them unused (at least {minimum} unused)")
    if unused < minimum:
        faults.append(f"count: {unused} unused spare cells, fewer than {minimum}")


def check_placement(layout, figures, faults):
    names = layout["named"]
    loose = [name for name in names if layout["design"]["components"][name]["status"] != "FIXED"]
    figures.append(f"placement: {len(names) - len(loose)} of {len(names)} spare and tie cells FIXED")
    add_fault(faults, "placement", loose, "spare cells not FIXED")


def check_tie_offs(layout, figures, faults):
    design, cells, links = layout["design"], layout["cells"], layout["links"]
    untied = []
    not_tie = []
    tie_nets = set()
    for name in layout["spares"]:
        if name in layout["used"] and name not in layout["listed"]:
            continue
        master = design["components"][name]["master"]
        for pin, direction in cells[master]["pins"].items():
            if direction != "INPUT" or pin == "CLK" or (name, pin) in layout["listed_inputs"]:
                continue
            net = links["net_of"].get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin}")
            elif not tied(design, links, net):
                not_tie.append(f"{name}/{pin}")
            else:
                tie_nets.add(net)
    shared = [net for net in tie_nets
              if any(not inst.startswith(SPARE_PREFIX) for inst, _ in links["loads"].get(net, []))]
    inputs = sum(len(links["loads"].get(net, [])) for net in tie_nets)
    figures.append(f"tie-offs: {inputs} spare inputs on {len(tie_nets)} tie nets")
    add_fault(faults, "tie-offs", untied, "spare inputs not connected")
    add_fault(faults, "tie-offs", not_tie, "spare inputs not driven by a tie cell")
    add_fault(faults, "tie-offs", shared, "tie nets with loads other than spare inputs")


def check_outputs(layout, figures, faults):
    design, cells, links, ties = layout["design"], layout["cells"], layout["links"], layout["ties"]
    driving = []
    outputs = 0
    for name in layout["named"]:
        if name in layout["used"]:
            continue
        master = design["components"][name]["master"]
        for pin in (pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"):
            outputs += 1
            loads = links["loads"].get(links["net_of"].get((name, pin)), [])

            # A tie cell may drive spare inputs, and nothing else
            if name in ties:
                loads = [(inst, load) for inst, load in loads if not inst.startswith(SPARE_PREFIX)]
            if loads:
                driving.append(f"{name}/{pin}")
    kind = "unused spare and tie" if "uses" in layout else "spare and tie"
    figures.append(f"outputs: {outputs - len(driving)} of {outputs} {kind} outputs drive no load")
    add_fault(faults, "outputs", driving, "spare outputs drive a load")


def check_clock(layout, figures, faults):
    flops = layout["flops"]
    astray = [name for name in flops if clock_port(layout["design"], layout["links"], name) != SPARE_CLOCK]
    figures.append(f"clock: {len(flops) - len(astray)} of {len(flops)} spare flip-flops clocked from {SPARE_CLOCK}")
    add_fault(faults, "clock", astray, f"spare flip-flops not on the {SPARE_CLOCK} tree")


def check_chains(layout, figures, faults):
    design, links = layout["design"], layout["links"]
    count = layout["limits"]["chains"]

    # Breaks in a chain are the floorplan check's to report. A spare beyond
    # one still fails here, because its SI is not tied.
    on_chain = {}
    for chain, members in walk_chains(design, links, count, []):
        for inst in members:
            on_chain[inst] = chain
    spliced = sorted(name for name in on_chain if name.startswith(SPARE_PREFIX))
    scan_fed = [name for name in layout["flops"] if not tied(design, links, links["net_of"].get((name, "SI")))]
    figures.append(f"chains: {len(on_chain)} registers on {count} chains, {len(spliced)} of them spare")
    if spliced:
        faults.append(f"chains: {len(spliced)} spare cells on a scan chain, "
                      f"such as {spliced[0]} on chain {on_chain[spliced[0]]}")
    add_fault(faults, "chains", scan_fed, "spare flip-flops take SI from other than a tie cell")


def check_list(layout, figures, faults):
    design, ties = layout["design"], layout["ties"]
    unknown = []
    tie_rows = []
    no_pin = []
    clocks = []
    twice = []
    seen = set()
    for row in layout["uses"]:
        name, pin = row["instance"], row["pin"]
        where = f"{name}/{pin} (line {row['line']})"
        if name not in design["components"]:
            unknown.append(where)
        elif name in ties:
            tie_rows.append(where)
        elif row["direction"] is None:
            no_pin.append(where)
        elif row["spare"] and pin == "CLK":
            clocks.append(where)
        elif (name, pin) in seen:
            twice.append(where)
        seen.add((name, pin))
    spares = sum(1 for row in layout["uses"] if row["spare"])
    figures.append(f"list: {len(layout['uses'])} rows, {spares} on {len(layout['listed'])} spare cells, "
                   f"{len(layout['uses']) - spares} on base cells")
    add_fault(faults, "list", unknown, "rows name no instance of the layout")
    add_fault(faults, "list", tie_rows, "rows name a tie cell")
    add_fault(faults, "list", no_pin, "rows name no pin of the instance's master")
    add_fault(faults, "list", clocks, f"rows name a spare clock pin, which stays on the {SPARE_CLOCK} tree")
    add_fault(faults, "list", twice, "rows repeat a pin")


def check_uses(layout, figures, faults):
    design, cells, links = layout["design"], layout["cells"], layout["links"]
    used, listed = layout["used"], layout["listed"]

    unlisted = []
    for name in sorted(used - listed.keys()):
        master = design["components"][name]["master"]
        for pin, direction in cells[master]["pins"].items():
            if direction == "OUTPUT" and (name, pin) in links["net_of"]:
                unlisted.append(f"{name}/{pin} on {links['net_of'][(name, pin)]}")
    idle = sorted(name for name in listed if name not in used)

    # Every output of a used spare is on the net listed for it, or open if
    # the list gives it none
    astray = []
    for name in sorted(used & listed.keys()):
        master = design["components"][name]["master"]
        wanted = {row["pin"]: row["net"] for row in listed[name] if row["direction"] == "OUTPUT"}
        for pin, direction in cells[master]["pins"].items():
            actual = links["net_of"].get((name, pin))
            if direction == "OUTPUT" and actual != wanted.get(pin):
                astray.append(f"{name}/{pin} on {actual or 'no net'}, listed {wanted.get(pin) or 'open'}")

    moved_off = []
    base_off = []
    for row in layout["uses"]:
        if row["direction"] is None or row["instance"] in layout["ties"]:
            continue
        if row["spare"] and row["direction"] == "OUTPUT":
            continue
        actual = links["net_of"].get((row["instance"], row["pin"]))
        if actual != row["net"]:
            wrong = moved_off if row["spare"] else base_off
            wrong.append(f"{row['instance']}/{row['pin']} on {actual or 'no net'}, listed {row['net']}")

    kinds = Counter(design["components"][name]["master"] for name in used)
    figures.append(f"used: {len(used)} spare cells"
                   + "".join(f", {count} {master}" for master, count in sorted(kinds.items()))
                   + f", {len(layout['spares']) - len(used)} unused")
    for name in sorted(set(layout["flops"]) & used):
        figures.append(f"unscanned: {name} {design['components'][name]['master']}, {UNSCANNED_REASON}")
    add_fault(faults, "unlisted", unlisted, "outputs of spare cells missing from the list drive a net")
    add_fault(faults, "listed-idle", idle, "listed spare cells drive no net")
    add_fault(faults, "drives", astray, "outputs of used spare cells are not on their listed nets")
    add_fault(faults, "inputs", moved_off, "listed spare inputs are not on their listed nets")
    add_fault(faults, "base-pins", base_off, "listed base cell pins are not on their listed nets")


def check_reach(layout, figures, faults):
    design = layout["design"]
    reach = layout["limits"]["reach"]
    centres = sorted(centre_of(design["components"][name], layout["cells"]) for name in layout["spares"])
    xs = [x for x, _ in centres]

    # Rows at one height share the nearest spare to the left and right of
    # every x, as running minima over the centres in x order.
    heights = {}
    for x0, y0, length in design["rows"]:
        heights.setdefault(y0 + ROW_HEIGHT / 2, []).append((x0, length))
    points = 0
    far = 0
    worst = (-1.0, 0.0, 0.0)
    for middle, rows in heights.items():
        left = list(accumulate((abs(y - middle) - x for x, y in centres), min))
        right = list(accumulate((abs(y - middle) + x for x, y in reversed(centres)), min))[::-1]
        for x0, length in rows:
            for step in range(int(length / SAMPLE_STEP + 1e-9) + 1):
                x = x0 + step * SAMPLE_STEP
                index = bisect_right(xs, x)
                distance = min(x + left[index - 1] if index else math.inf,
                               right[index] - x if index < len(xs) else math.inf)
                points += 1
                if distance > reach + 1e-9:
                    far += 1
                if distance > worst[0]:
                    worst = (distance, x, middle)
    distance, x, y = worst
    figures.append(f"reach: worst point ({x:.2f}, {y:.3f}) is {distance:.2f} um from a spare centre "
                   f"(at most {reach}), {points} points on {len(design['rows'])} rows")
    if far:
        faults.append(f"reach: {far} row points farther than {reach} um from a spare, "
                      f"the worst {distance:.2f} um at ({x:.2f}, {y:.3f})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--uses", help="list of spare uses of a metal-only change")
    args = parser.parse_args()

    try:
        layout = read_spares(args.layout, args.settings)
        if args.uses:
            add_uses(layout, read_uses(args.uses))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_spares: FAIL (cannot check: {error})")
        return 2

    figures = []
    faults = []
    checks = [check_count, check_placement, check_tie_offs, check_outputs, check_clock, check_chains, check_reach]
    if args.uses:
        checks += [check_list, check_uses]
    for check in checks:
        check(layout, figures, faults)
    return report("check_spares", figures, faults)


if __name__ == "__main__":
    sys.exit(main())
