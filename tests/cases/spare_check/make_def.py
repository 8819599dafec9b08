#!/usr/bin/env python3
# =============================================================================
# make_def.py : bad copies of a layout with spares, one per rule
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

from check_floorplan import SPARE_PREFIX, CheckError
from check_spares import add_uses, centre_of, read_spares, read_uses


class BadCase(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF text
# -----------------------------------------------------------------------------
class DefText:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        if components is None or nets is None:
            raise BadCase(f"{path} has no COMPONENTS or NETS section")
        self.head = text[:components.start()]
        self.middle = text[components.end():nets.start()]
        self.tail = text[nets.end():]
        self.components = components.group(1).splitlines(keepends=True)
        self.nets = re.findall(r".*?;[ \t]*\n", nets.group(1), re.S)
        if "".join(self.nets) != nets.group(1):
            raise BadCase(f"{path} has a net statement that does not end a line")
        self.component_line = {line.split()[1]: index for index, line in enumerate(self.components)}
        self.net_line = {statement.split()[1]: index for index, statement in enumerate(self.nets)}


class Copy:
    def __init__(self, text):
        self.text = text
        self.components = list(text.components)
        self.nets = list(text.nets)

    def drop_components(self, names, links):
        for name in names:
            self.components[self.text.component_line[name]] = None
        for (inst, pin), net in links["net_of"].items():
            if inst in names:
                self.drop_term(net, inst, pin)
        for net, index in self.text.net_line.items():
            statement = self.nets[index]
            if statement is not None and net.startswith(SPARE_PREFIX) and "(" not in statement:
                self.nets[index] = None

    def set_status(self, name, old, new):
        index = self.text.component_line[name]
        self.components[index] = self.components[index].replace(f"+ {old} ", f"+ {new} ", 1)

    def drop_term(self, net, inst, pin):
        index = self.text.net_line[net]
        pattern = rf"\s*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)"
        self.nets[index] = re.sub(pattern, "", self.nets[index], count=1)

    def add_term(self, net, inst, pin):
        index = self.text.net_line[net]
        statement = self.nets[index]
        name = re.match(r"\s*-\s+\S+", statement).group(0)
        self.nets[index] = f"{name} ( {inst} {pin} ){statement[len(name):]}"

    def add_net(self, net, terms):
        self.nets.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms)
                         + " + USE SIGNAL ;\n")

    def write(self, path):
        components = [line for line in self.components if line is not None]
        nets = [statement for statement in self.nets if statement is not None]
        with open(path, "w") as stream:
            stream.write(self.text.head)
            stream.write(f"COMPONENTS {len(components)} ;\n")
            stream.writelines(components)
            stream.write("END COMPONENTS")
            stream.write(self.text.middle)
            stream.write(f"NETS {len(nets)} ;\n")
            stream.writelines(nets)
            stream.write("END NETS")
            stream.write(self.text.tail)


# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------
def cluster_of(name):
    return name.rsplit("_", 1)[0]


def too_few(copy, layout):
    # Gates are taken from each cluster in turn and the registers stay, so
    # that every cluster keeps cells where it was and the reach still holds.
    surplus = len(layout["spares"]) - layout["limits"]["minimum"] + 1
    clusters = {}
    for name in layout["spares"]:
        if name not in layout["flops"]:
            clusters.setdefault(cluster_of(name), []).append(name)
    order = []
    for depth in range(max(len(names) for names in clusters.values())):
        order += [names[depth] for names in clusters.values() if depth < len(names)]
    if surplus > len(order):
        raise BadCase(f"only {len(order)} spare gates can go, {surplus} needed")
    if surplus > 0:
        copy.drop_components(set(order[:surplus]), layout["links"])


def not_fixed(copy, layout):
    copy.set_status(layout["spares"][0], "FIXED", "PLACED")


def untied(copy, layout):
    name = layout["spares"][0]
    master = layout["design"]["components"][name]["master"]
    pins = layout["cells"][master]["pins"]
    pin = next(pin for pin, direction in pins.items() if direction == "INPUT" and pin != "CLK")
    copy.drop_term(layout["links"]["net_of"][(name, pin)], name, pin)


def real_input(layout, skipped=()):
    """The first data input of a real cell that a real cell drives, as (net, instance, pin)."""
    links = layout["links"]
    for net, terms in links["loads"].items():
        source = links["driver"].get(net, ("PIN", None))[0]
        if source == "PIN" or source.startswith(SPARE_PREFIX) or source in skipped:
            continue
        for inst, pin in terms:
            if (inst != "PIN" and not inst.startswith(SPARE_PREFIX) and inst not in skipped
                    and pin not in ("CLK", "clk", "SI", "SE")):
                return net, inst, pin
    raise BadCase("no real cell input to drive")


def output_used(copy, layout):
    # An inverter's output takes over the first data input of a real cell.
    design = layout["design"]
    inverter = next(name for name in layout["spares"] if design["components"][name]["master"].startswith("INV"))
    net, inst, pin = real_input(layout)
    copy.drop_term(net, inst, pin)
    copy.add_net(f"{inverter}_output", [(inverter, "Y"), (inst, pin)])


def spliced(copy, layout):
    # The spare register goes between two neighbours on a chain.
    links = layout["links"]
    flop = layout["flops"][0]
    for net, (source, pin) in links["driver"].items():
        if pin != "QN" or source.startswith(SPARE_PREFIX):
            continue
        following = [inst for inst, load in links["loads"].get(net, [])
                     if load == "SI" and not inst.startswith(SPARE_PREFIX)]
        if following:
            copy.drop_term(links["net_of"][(flop, "SI")], flop, "SI")
            copy.drop_term(net, following[0], "SI")
            copy.add_term(net, flop, "SI")
            copy.add_net(f"{flop}_chain", [(flop, "QN"), (following[0], "SI")])
            return
    raise BadCase("no chain link from QN to SI")


def hole(copy, layout):
    # Every cluster with a spare in reach of the one nearest the core centre
    # goes, with 2 um in hand for the sampling step.
    design = layout["design"]
    reach = layout["limits"]["reach"] + 2.0
    rows = design["rows"]
    middle = ((min(row[0] for row in rows) + max(row[0] + row[2] for row in rows)) / 2,
              (min(row[1] for row in rows) + max(row[1] for row in rows)) / 2)
    places = {name: centre_of(design["components"][name], layout["cells"]) for name in layout["spares"]}
    x, y = min(places.values(), key=lambda point: abs(point[0] - middle[0]) + abs(point[1] - middle[1]))
    near = {cluster_of(name) for name, (cx, cy) in places.items() if abs(cx - x) + abs(cy - y) <= reach}
    copy.drop_components({name for name in layout["named"] if cluster_of(name) in near}, layout["links"])


MAKERS = {
    "count": too_few,
    "placement": not_fixed,
    "tie-offs": untied,
    "outputs": output_used,
    "chains": spliced,
    "reach": hole,
}


# -----------------------------------------------------------------------------
# Metal-only change: the list applied, and bad copies of it
# -----------------------------------------------------------------------------
# Each maker returns the connections to make, as (instance, pin, net). A net
# that the layout does not have is added.
def apply_moves(copy, layout, moves):
    added = {}
    for inst, pin, net in moves:
        current = layout["links"]["net_of"].get((inst, pin))
        if current is not None:
            copy.drop_term(current, inst, pin)
        if net in copy.text.net_line:
            copy.add_term(net, inst, pin)
        else:
            added.setdefault(net, []).append((inst, pin))
    for net, terms in added.items():
        copy.add_net(net, terms)


def listed_moves(rows):
    return [(row["instance"], row["pin"], row["net"]) for row in rows]


def last_output(rows):
    outputs = [row for row in rows if row["spare"] and row["direction"] == "OUTPUT"]
    if not outputs:
        raise BadCase("the list drives no net from a spare")
    return outputs[-1]


def uses_good(layout, rows):
    return listed_moves(rows)


def uses_unlisted(layout, rows):
    # A buffer or inverter of the first listed cluster, not in the list,
    # takes over a data input of a real cell.
    design = layout["design"]
    listed = {row["instance"] for row in rows}
    cluster = cluster_of(next(row["instance"] for row in rows if row["spare"]))
    spare = next((name for name in layout["spares"] if cluster_of(name) == cluster and name not in listed
                  and design["components"][name]["master"].startswith(("BUF", "INV"))), None)
    if spare is None:
        raise BadCase(f"cluster {cluster} has no buffer or inverter outside the list")
    _, inst, pin = real_input(layout, listed)
    return listed_moves(rows) + [(spare, "Y", f"{spare}_unlisted"), (inst, pin, f"{spare}_unlisted")]


def uses_idle(layout, rows):
    # The last listed spare output stays open.
    last = last_output(rows)
    return [move for move in listed_moves(rows) if move[:2] != (last["instance"], last["pin"])]


def uses_drives(layout, rows):
    # The last listed spare output drives a real cell input in place of its
    # listed net, which keeps its loads and loses its driver.
    last = last_output(rows)
    stray = f"{last['instance']}_stray"
    _, inst, pin = real_input(layout, {row["instance"] for row in rows})
    moves = [(name, port, stray if (name, port) == (last["instance"], last["pin"]) else net)
             for name, port, net in listed_moves(rows)]
    return moves + [(inst, pin, stray)]


def uses_inputs(layout, rows):
    # The first listed spare input stays on its tie net.
    first = next((row for row in rows if row["spare"] and row["direction"] == "INPUT"), None)
    if first is None:
        raise BadCase("the list moves no spare input")
    return [move for move in listed_moves(rows) if move[:2] != (first["instance"], first["pin"])]


def uses_base(layout, rows):
    # The base cell pins stay where they were.
    if all(row["spare"] for row in rows):
        raise BadCase("the list moves no base cell pin")
    return [(row["instance"], row["pin"], row["net"]) for row in rows if row["spare"]]


USE_MAKERS = {
    "good": uses_good,
    "unlisted": uses_unlisted,
    "listed-idle": uses_idle,
    "drives": uses_drives,
    "inputs": uses_inputs,
    "base-pins": uses_base,
}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--uses", help="list of spare uses: write it applied, and its bad copies")
    parser.add_argument("--rule", choices=list(MAKERS) + list(USE_MAKERS), action="append")
    args = parser.parse_args()

    layout = read_spares(args.good_def, args.settings)
    text = DefText(args.good_def)
    os.makedirs(args.folder, exist_ok=True)
    if args.uses:
        add_uses(layout, read_uses(args.uses))
        rows = layout["uses"]
        for row in rows:
            if row["direction"] is None:
                raise BadCase(f"{args.uses}:{row['line']} names no pin of the layout")
    for rule in args.rule or (USE_MAKERS if args.uses else MAKERS):
        copy = Copy(text)
        if rule in USE_MAKERS:
            if not args.uses:
                raise BadCase(f"the rule {rule} needs --uses")
            apply_moves(copy, layout, USE_MAKERS[rule](layout, rows))
            path = os.path.join(args.folder, f"uses_{rule}.def")
        else:
            MAKERS[rule](copy, layout)
            path = os.path.join(args.folder, f"spares_{rule}.def")
        copy.write(path)
        print(f"make_def: {path}")


if __name__ == "__main__":
    try:
        main()
    except (BadCase, CheckError, OSError) as error:
        sys.exit(f"make_def: {error}")
