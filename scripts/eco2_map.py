#!/usr/bin/env python3
# =============================================================================
# eco2_map.py : spare cells for the gates of a metal-only change
# =============================================================================
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import read_def
from eco_patch import Netlist, read_directions

MASTERS = {
    "NAND2": "NAND2x1_ASAP7_75t_L",
    "NOR2": "NOR2x1_ASAP7_75t_L",
    "INV": "INVx1_ASAP7_75t_L",
    "BUF": "BUFx2_ASAP7_75t_L",
    "AOI21": "AOI21x1_ASAP7_75t_L",
    "OAI21": "OAI21x1_ASAP7_75t_L",
    "AOI22": "AOI22x1_ASAP7_75t_L",
    "OAI22": "OAI22x1_ASAP7_75t_L",
    "XOR2": "XOR2x2_ASAP7_75t_L",
    "SDFH": "SDFHx1_ASAP7_75t_L",
}
OUTPUTS = {"Y", "QN"}
ROUNDS = 6


def fail(message):
    print(f"eco2_map: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_logic(path):
    gates, moves = [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].rstrip()
        if not line.strip():
            continue
        body, _, function = line.partition("|")
        words = body.split()
        function = function.strip()
        if not function:
            fail(f"{path}:{number}: no function given")
        if words[0] == "gate":
            name, kind = words[1], words[2]
            if kind not in MASTERS:
                fail(f"{path}:{number}: unknown kind {kind}")
            pins, near = {}, None
            for word in words[3:]:
                key, _, value = word.partition("=")
                if key == "near":
                    near = tuple(float(part) for part in value.split(","))
                else:
                    pins[key] = value
            gates.append({"name": name, "kind": kind, "pins": pins, "near": near, "function": function})
        elif words[0] == "move" and len(words) == 4:
            moves.append({"instance": words[1], "pin": words[2], "net": words[3], "function": function})
        else:
            fail(f"{path}:{number}: line not understood")
    names = [gate["name"] for gate in gates]
    if len(set(names)) != len(names):
        fail(f"{path}: a gate name is used twice")
    return gates, moves


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# -----------------------------------------------------------------------------
# Assignment
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start database")
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--uses", required=True, help="list of spare uses to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gates, moves = read_logic(args.logic)
    layout = read_def(args.def_path)
    places = {plain(name): (component["x"], component["y"]) for name, component in layout["components"].items()
              if component.get("placed")}
    masters = {plain(name): component["master"] for name, component in layout["components"].items()}
    netlist = Netlist(args.netlist, "sru_top", read_directions(args.lefs))

    # Free spares by master, and which cluster each is in
    free = defaultdict(list)
    for name, master in masters.items():
        found = re.match(r"^spare_(\d+)_\d+$", name)
        if found and not master.startswith("TIE"):
            free[master].append(name)

    # Fixed endpoints of each net: drivers of 2.0's nets and moved pins
    fixed = defaultdict(list)
    new_nets = set()
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("eco2_"):
                new_nets.add(net)
                continue
            if pin in OUTPUTS:
                fail(f"gate {gate['name']} drives 2.0's net {net}")
            if net not in netlist.driver:
                fail(f"gate {gate['name']} reads {net}, which nothing drives in the start netlist")
            fixed[net].append(places[netlist.driver[net][0]])
    for move in moves:
        if move["instance"] not in netlist.cells:
            fail(f"no instance {move['instance']} in the start netlist")
        if move["pin"] not in netlist.cells[move["instance"]][1]:
            fail(f"{move['instance']} has no pin {move['pin']}")
        fixed[move["net"]].append(places[move["instance"]])

    drivers = defaultdict(list)
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin in OUTPUTS:
                drivers[net].append(gate["name"])
    for net in new_nets:
        if len(drivers[net]) != 1:
            fail(f"new net {net} has {len(drivers[net])} drivers")

    # Each round places every gate at the spare nearest to the centre of the
    # other endpoints of its nets, as they stood after the round before.
    position = {}
    for gate in gates:
        points = [point for net in gate["pins"].values() for point in fixed.get(net, [])]
        position[gate["name"]] = gate["near"] or (centre(points) if points else None)
    unplaced = [gate["name"] for gate in gates if position[gate["name"]] is None]
    members = defaultdict(list)
    for gate in gates:
        for net in gate["pins"].values():
            members[net].append(gate["name"])
    for _ in range(len(gates)):
        if not unplaced:
            break
        for name in list(unplaced):
            gate = next(item for item in gates if item["name"] == name)
            points = [position[other] for net in gate["pins"].values() for other in members[net]
                      if other != name and position[other] is not None]
            if points:
                position[name] = centre(points)
                unplaced.remove(name)
    if unplaced:
        fail(f"no anchor for {unplaced}")

    chosen = {}
    for _ in range(ROUNDS):
        chosen = {}
        taken = set()
        targets = {}
        for gate in gates:
            if gate["near"]:
                targets[gate["name"]] = gate["near"]
                continue
            points = []
            for net in gate["pins"].values():
                points += fixed.get(net, [])
                points += [position[other] for other in members[net] if other != gate["name"]]
            targets[gate["name"]] = centre(points)
        order = sorted(gates, key=lambda gate: (gate["kind"] != "SDFH", gate["near"] is None, gate["name"]))
        for gate in order:
            master = MASTERS[gate["kind"]]
            candidates = [name for name in free[master] if name not in taken]
            if not candidates:
                fail(f"no free {master} for {gate['name']}")
            best = min(candidates, key=lambda name: (distance(places[name], targets[gate["name"]]), name))
            taken.add(best)
            chosen[gate["name"]] = (best, targets[gate["name"]])
        position = {name: places[spare] for name, (spare, _) in chosen.items()}

    # Then gates move to free spares, or swap with gates of their kind, while
    # the wire length summed over the nets (half perimeter) falls.
    def net_length(net):
        points = list(fixed.get(net, [])) + [places[chosen[name][0]] for name in members[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def gate_cost(names):
        nets = {net for name in names for net in by_name[name]["pins"].values()}
        return sum(net_length(net) for net in nets)

    by_name = {gate["name"]: gate for gate in gates}
    improved = True
    while improved:
        improved = False
        for gate in gates:
            if gate["near"]:
                continue
            name = gate["name"]
            master = MASTERS[gate["kind"]]
            current = chosen[name][0]
            used = {spare for spare, _ in chosen.values()}
            options = [("move", spare) for spare in free[master]
                       if spare not in used and distance(places[spare], places[current]) < 60]
            options += [("swap", other["name"]) for other in gates
                        if other["kind"] == gate["kind"] and other["name"] != name and not other["near"]]
            for kind, option in options:
                touched = [name] if kind == "move" else [name, option]
                before = gate_cost(touched)
                saved = dict(chosen)
                if kind == "move":
                    chosen[name] = (option, chosen[name][1])
                else:
                    chosen[name], chosen[option] = (chosen[option][0], chosen[name][1]), \
                                                   (chosen[name][0], chosen[option][1])
                if gate_cost(touched) < before - 0.01:
                    improved = True
                    break
                chosen.clear()
                chosen.update(saved)
    position = {name: places[spare] for name, (spare, _) in chosen.items()}

    # -------------------------------------------------------------------------
    # List of uses and report
    # -------------------------------------------------------------------------
    with open(args.uses, "w") as stream:
        stream.write("# Spare uses of release 2.1, generated by scripts/eco2_map.py from eco/eco2/logic.txt\n")
        stream.write("# and 2.0's routed database. Rows of a base instance move its pin onto a new net.\n")
        stream.write("instance,pin,net,function\n")
        for gate in gates:
            spare = chosen[gate["name"]][0]
            for pin, net in gate["pins"].items():
                stream.write(f"{spare},{pin},{net},{gate['name']}: {gate['function']}\n")
        for move in moves:
            stream.write(f"{move['instance']},{move['pin']},{move['net']},{move['function']}\n")

    counts = defaultdict(int)
    with open(args.report, "w") as stream:
        stream.write(f"{'gate':14s} {'kind':6s} {'spare':14s} {'cluster':>7s} {'x_um':>8s} {'y_um':>8s} "
                     f"{'reach_um':>8s}\n")
        for gate in gates:
            spare = chosen[gate["name"]][0]
            x, y = places[spare]
            counts[gate["kind"]] += 1
            ends = [point for net in gate["pins"].values() for point in fixed.get(net, [])]
            ends += [places[chosen[other][0]] for net in gate["pins"].values() for other in members[net]
                     if other != gate["name"]]
            reach = max(distance((x, y), point) for point in ends)
            stream.write(f"{gate['name']:14s} {gate['kind']:6s} {spare:14s} {spare.split('_')[1]:>7s} "
                         f"{x:8.2f} {y:8.2f} {reach:8.1f}\n")
        stream.write("\n")
        nets = sorted({net for gate in gates for net in gate["pins"].values()})
        stream.write(f"{'net':24s} {'length_um':>9s}\n")
        for net in nets:
            stream.write(f"{net:24s} {net_length(net):9.1f}\n")
        stream.write(f"{'all nets':24s} {sum(net_length(net) for net in nets):9.1f}\n\n")
        for kind in sorted(counts):
            stream.write(f"{kind:6s} {counts[kind]:4d}\n")
        stream.write(f"{'total':6s} {sum(counts.values()):4d}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
