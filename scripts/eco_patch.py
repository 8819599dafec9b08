#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch of a routed netlist
# =============================================================================
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

from pysat.formula import IDPool
from pysat.solvers import Solver

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
REGISTER = re.compile(r"^DFFHQN")
TIE = re.compile(r"^TIE(HI|LO)")
PATTERNS = 4096
BLOCK = 256
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_patch: FAIL, {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def function_of(master):
    found = re.match(r"^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$", master)
    return found.group(1) if found else master


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------
def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+&|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(text)
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        else:
            node = ("var", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return node


def read_functions(lib_paths):
    functions = defaultdict(dict)
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and re.search(r"[A-Za-z]", found.group(1)):
                    functions[cell][pin] = parse_function(found.group(1))
    return functions


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, directions):
        with open(path) as stream:
            text = stream.read()
        match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
        if match is None:
            fail(f"{path} has no module {top}")
        self.path = path
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for statement in match.group(1).split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in {"input", "output"}:
                for bit in self.bits(statement):
                    (self.inputs if words[0] == "input" else self.outputs).add(bit)
                continue
            if words[0] in {"wire", "inout"}:
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[plain(left)] = plain(right)
                continue
            found = instance.match(statement)
            if not found:
                fail(f"{path}: statement not understood: {statement[:80]}")
            master, name = found.group(1), plain(found.group(2))
            pins = {}
            for pin, net in connection.findall(found.group(3)):
                if net.startswith("{"):
                    parts = [plain(part) for part in net.strip("{} \n").split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                elif net:
                    pins[pin] = plain(net)
            if master not in directions:
                fail(f"{path}: no view gives the pins of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bits(statement):
        words = statement.replace(",", " ").split()
        width = None
        names = []
        for word in words[1:]:
            found = re.match(r"^\[(\d+):(\d+)\]$", word)
            if found:
                width = (int(found.group(1)), int(found.group(2)))
            else:
                names.append(plain(word))
        for name in names:
            if width is None:
                yield name
            else:
                high, low = width
                for index in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{index}]"

    def resolve(self, net):
        for _ in range(10):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    def direction(self, master, pin):
        return self.directions[master].get(pin)

    def input_pins(self, master, pins):
        return sorted(p for p in pins if self.direction(master, p) == "INPUT")

    def leaf_key(self, net):
        """Name of a net that the cones start from, or None for logic."""
        net = self.resolve(net)
        if net in self.inputs:
            return f"port:{net}"
        if re.match(r"^\d+'[bh][01]$", net):
            return f"const:{net[-1]}"
        if net not in self.driver:
            return "const:0"
        name, pin = self.driver[net]
        master, _ = self.cells[name]
        if TIE.match(master):
            return "const:1" if "HI" in master else "const:0"
        if SEQUENTIAL.match(master) or master not in FUNCTIONS:
            return f"cell:{name}.{pin}"
        return None

    def simulate(self, leaf_value):
        values = {}
        for start in list(self.driver) + list(self.inputs):
            stack = [start]
            while stack:
                net = self.resolve(stack[-1])
                if net in values:
                    stack.pop()
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    values[net] = leaf_value(key)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                inputs = self.input_pins(master, pins)
                missing = [self.resolve(pins[p]) for p in inputs if self.resolve(pins[p]) not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 3000000:
                        fail(f"{self.path}: combinational loop")
                    continue
                env = {p: values[self.resolve(pins[p])] for p in inputs}
                values[net] = evaluate(FUNCTIONS[master][pin], env)
                stack.pop()
        self.values = values

    def value(self, net):
        return self.values[self.resolve(net)]


FUNCTIONS = {}


def evaluate(node, env):
    kind = node[0]
    if kind == "var":
        return env[node[1]]
    if kind == "not":
        return ~evaluate(node[1], env) & MASK
    left = evaluate(node[1], env)
    right = evaluate(node[2], env)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def leaf_values(seed):
    cache = {}
    biases = [0, 0, 0, 1, -1, 2, -2, 3, -3]

    def value(key):
        if key in cache:
            return cache[key]
        if key.startswith("const:"):
            result = MASK if key.endswith("1") else 0
        elif key == "port:scan_en":
            result = 0
        else:
            generator = random.Random(f"{seed}:{key}")
            result = 0
            for block in range(PATTERNS // BLOCK):
                bias = generator.choice(biases) if block else 0
                word = generator.getrandbits(BLOCK)
                for _ in range(abs(bias)):
                    extra = generator.getrandbits(BLOCK)
                    word = (word & extra) if bias > 0 else (word | extra)
                result |= word << (block * BLOCK)
        cache[key] = result
        return result
    return value


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
class Prover:
    """Equality of two nets over the registers, ports and macros they share."""

    def __init__(self, budget):
        self.budget = budget

    def encode(self, netlist, net, pool, clauses, memo):
        net = netlist.resolve(net)
        if (id(netlist), net) in memo:
            return memo[(id(netlist), net)]
        stack = [net]
        while stack:
            current = netlist.resolve(stack[-1])
            if (id(netlist), current) in memo:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                if key.startswith("const:"):
                    variable = pool.id("const:1")
                    memo[(id(netlist), current)] = variable if key.endswith("1") else -variable
                else:
                    memo[(id(netlist), current)] = pool.id(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = netlist.input_pins(master, pins)
            missing = [netlist.resolve(pins[p]) for p in inputs
                       if (id(netlist), netlist.resolve(pins[p])) not in memo]
            if missing:
                stack.extend(missing)
                continue
            env = {p: memo[(id(netlist), netlist.resolve(pins[p]))] for p in inputs}
            memo[(id(netlist), current)] = self.tseitin(FUNCTIONS[master][pin], env, pool, clauses)
            stack.pop()
        return memo[(id(netlist), net)]

    def tseitin(self, node, env, pool, clauses):
        kind = node[0]
        if kind == "var":
            return env[node[1]]
        if kind == "not":
            return -self.tseitin(node[1], env, pool, clauses)
        left = self.tseitin(node[1], env, pool, clauses)
        right = self.tseitin(node[2], env, pool, clauses)
        out = pool.id(("gate", len(clauses), left, right, kind))
        if kind == "and":
            clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif kind == "or":
            clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out

    def equal(self, first, first_net, second, second_net):
        """True if proved equal, False if a difference was found, None if undecided."""
        pool = IDPool()
        clauses = [[pool.id("const:1")]]
        memo = {}
        left = self.encode(first, first_net, pool, clauses, memo)
        right = self.encode(second, second_net, pool, clauses, memo)
        if left == right:
            return True
        if "port:scan_en" in pool.obj2id:
            clauses.append([-pool.id("port:scan_en")])
        differ = pool.id("miter")
        clauses += [[-differ, left, right], [-differ, -left, -right], [differ]]
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited()
        if result is None:
            return None
        return not result


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
def changed_units(patch_path, top_source):
    files = re.findall(r"^\+\+\+ \S*?/?rtl/(\w+)\.sv", open(patch_path).read(), re.M)
    if not files:
        fail(f"{patch_path} changes no source file")
    source = open(top_source).read()
    units = []
    for module in files:
        if module == "sru_top":
            units.append("")
            continue
        found = re.findall(rf"^\s*{module}\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", source, re.M | re.S)
        if not found:
            fail(f"module {module} of the patch is not placed in the top")
        units += found
    return files, units


def read_places(def_path):
    places = {}
    text = open(def_path).read()
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[plain(name.replace("\\", ""))] = (int(x), int(y))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched source")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--patch", required=True, help="source patch")
    parser.add_argument("--top-source", required=True, help="patched top-level source")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top", default="sru_top")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--budget", type=int, default=200000, help="solver conflicts per proof")
    parser.add_argument("--plan", required=True, help="patch for the layout stage, as Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    FUNCTIONS.update(read_functions(args.libs))
    new = Netlist(args.new, args.top, directions)
    routed = Netlist(args.routed, args.top, directions)
    files, units = changed_units(args.patch, args.top_source)
    places = read_places(args.def_path)
    prover = Prover(args.budget)

    # Same random values at the registers, ports and macros of both netlists
    values = leaf_values("eco")
    new.simulate(values)
    routed.simulate(values)

    # Endpoints of the patched units: register, clock-gate and macro inputs
    def in_units(name):
        head = name.split(".")[0]
        return any(head == unit or (unit == "" and "." not in name) for unit in units)

    def endpoint_pins(netlist, name):
        master, pins = netlist.cells[name]
        if REGISTER.match(master) or master.startswith("SDF"):
            return ["D"]
        if master.startswith("ICG"):
            return ["ENA"]
        return netlist.input_pins(master, pins)

    added = sorted(name for name, (master, _) in new.cells.items()
                   if SEQUENTIAL.match(master) and name not in routed.cells)
    removed = sorted(name for name, (master, _) in routed.cells.items()
                     if REGISTER.match(master.replace("SDFH", "DFFHQN")) and master.startswith(("SDF", "DFF"))
                     and name not in new.cells)
    if removed:
        fail(f"the patch removes registers, which this stage does not handle: {removed[:5]}")
    for name in added:
        if not REGISTER.match(new.cells[name][0]):
            fail(f"the patch adds {name} ({new.cells[name][0]}), which is not a register")

    changed = []
    undecided = []
    compared = 0
    for name, (master, pins) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master) or name in added or not in_units(name):
            continue
        for pin in endpoint_pins(new, name):
            compared += 1
            routed_net = routed.cells[name][1].get(pin)
            if routed_net is None:
                fail(f"{name}/{pin} is not connected in the routed netlist")
            if new.value(pins[pin]) != routed.value(routed_net):
                changed.append((name, pin))
                continue
            verdict = prover.equal(new, pins[pin], routed, routed_net)
            if verdict is not True:
                changed.append((name, pin))
                if verdict is None:
                    undecided.append(f"{name}/{pin}")
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        compared += 1
        if new.value(port) != routed.value(port) or prover.equal(new, port, routed, port) is not True:
            fail(f"output {port} changes, which this stage does not patch")
    for name in added:
        master, pins = new.cells[name]
        changed += [(name, pin) for pin in endpoint_pins(new, name)]

    # Nets of the routed database by value, for reuse
    by_value = defaultdict(list)
    for net, value in routed.values.items():
        ones = bin(value).count("1")
        if 32 <= ones <= PATTERNS - 32 and net in routed.driver:
            by_value[value].append(net)

    def distance(net, target):
        driver = routed.driver[net][0]
        if driver not in places or target not in places:
            return 1 << 40
        (x1, y1), (x2, y2) = places[driver], places[target]
        return abs(x1 - x2) + abs(y1 - y2)

    # Cones copied back to nets that the routed database holds
    cells = {}
    nets = {}
    reused = 0

    def routed_leaf(key):
        kind, _, what = key.partition(":")
        if kind == "const":
            return ("tie", what)
        if kind == "port":
            net = routed.resolve(what)
            loads = routed.loads.get(net, [])
            if len(loads) == 1 and function_of(routed.cells[loads[0][0]][0]) == "BUF":
                return ("old", routed.cells[loads[0][0]][1]["Y"])
            return ("old", net)
        name, pin = what.rsplit(".", 1)
        if name in added:
            return ("new", f"{args.prefix}{name}_{pin}")
        if name not in routed.cells or pin not in routed.cells[name][1]:
            fail(f"{name}.{pin} is not in the routed netlist")
        return ("old", routed.cells[name][1][pin])

    def copy(net, target):
        nonlocal reused
        net = new.resolve(net)
        key = new.leaf_key(net)
        if key is not None:
            return routed_leaf(key)
        if net in nets:
            return nets[net]
        candidates = sorted(by_value.get(new.value(net), []), key=lambda other: distance(other, target))
        for other in candidates[:3]:
            if prover.equal(new, net, routed, other) is True:
                reused += 1
                nets[net] = ("old", other)
                return nets[net]
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        inputs = new.input_pins(master, pins)
        if function_of(master) in ("BUF", "HB1"):
            nets[net] = copy(pins[inputs[0]], target)
            return nets[net]
        result = ("new", f"{args.prefix}n{len(nets)}")
        nets[net] = result
        connections = {pin: result}
        cells[name] = [f"{args.prefix}{len(cells)}", master, connections, target]
        for other_pin, other_net in sorted(pins.items()):
            if other_pin == pin:
                continue
            if new.direction(master, other_pin) == "OUTPUT":
                other = new.resolve(other_net)
                if other not in nets:
                    nets[other] = ("new", f"{args.prefix}n{len(nets)}")
                connections[other_pin] = nets[other]
            else:
                connections[other_pin] = copy(other_net, target)
        return result

    sys.setrecursionlimit(200000)
    rewires = []
    for name, pin in changed:
        target = name if name in routed.cells else None
        if target is None:
            target = mates_of(new, routed, name)[0][0]
        rewires.append((name, pin, copy(new.cells[name][1][pin], target)))

    # -------------------------------------------------------------------------
    # Plan and report
    # -------------------------------------------------------------------------
    def tcl_net(item):
        kind, name = item
        return f"{{{kind} {{{name}}}}}"

    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/eco_patch.py from the patched netlist and the routed one\n")
        plan.write("set eco_registers {\n")
        for name in added:
            master = new.cells[name][0]
            mate, following = mates_of(new, routed, name)[0]
            plan.write(f"  {{{{{name}}} {master} {{{mate}}} {{{following}}} {{{args.prefix}{name}_QN}}}}\n")
        plan.write("}\n")
        plan.write("set eco_cells {\n")
        for cell_name, master, connections, target in cells.values():
            pins = " ".join(f"{pin} {tcl_net(item)}" for pin, item in sorted(connections.items()))
            plan.write(f"  {{{cell_name} {master} {{{target}}} {{{pins}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_rewires {\n")
        for name, pin, source in rewires:
            plan.write(f"  {{{{{name}}} {pin} {tcl_net(source)}}}\n")
        plan.write("}\n")

    by_master = defaultdict(int)
    for _, master, _, _ in cells.values():
        by_master[master] += 1
    report = {
        "source_files": files,
        "units": units,
        "endpoints_compared": compared,
        "endpoints_changed": [f"{name}/{pin}" for name, pin in changed],
        "undecided": undecided,
        "registers_added": added,
        "cells_added": len(cells),
        "nets_reused": reused,
        "cells_by_master": dict(sorted(by_master.items())),
    }
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=2)
    print(f"eco_patch: {compared} endpoints compared in {', '.join(u or 'the top' for u in units)}, "
          f"{len(changed)} changed, {len(added)} registers added, {len(cells)} cells copied, "
          f"{reused} nets reused")
    for name, pin in changed:
        print(f"  {name}/{pin}")


def mates_of(new, routed, name):
    """Registers of the routed netlist on the clock of a new register, in its
    unit, each with the scan flip-flop that its output feeds on a chain."""
    clock = new.resolve(new.cells[name][1]["CLK"])
    unit = name.split(".")[0]
    mates = []
    for other, (master, pins) in sorted(new.cells.items()):
        if not REGISTER.match(master) or other not in routed.cells or other == name:
            continue
        if new.resolve(pins.get("CLK", "")) != clock or other.split(".")[0] != unit:
            continue
        output = routed.cells[other][1].get("QN")
        following = [load for load, pin in routed.loads.get(output, [])
                     if pin == "SI" and routed.cells[load][0].startswith("SDF")]
        if following:
            mates.append((other, following[0]))
    if not mates:
        fail(f"no register on a chain shares the clock of {name}")
    return mates


if __name__ == "__main__":
    main()
