# =============================================================================
# layout_nets.py : cells, nets and clock trees of a DEF
# =============================================================================
import re

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PASSES_CLOCK = {"BUF": "A", "HB": "A", "INV": "A", "ICG": "CLK"}


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Area (um2), class and pin directions of every LEF macro."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": 0.0, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not cells:
        raise LayoutError(f"no MACRO in {' '.join(paths)}")
    return cells


def read_def(path, with_nets=True):
    """Components (name: master) and nets (name: [(component or None for a port, pin)])."""
    components, nets = {}, {}
    declared = {}
    section = net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = net = None
                if words[1] == "NETS" or (words[1] == "COMPONENTS" and not with_nets):
                    break
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise LayoutError(f"{path}:{number}: component without master")
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                elif words[0] in ("+", "NEW", ";"):
                    net = None
                # Connections run until the first + or ; of the net.
                while net and words:
                    if words[0] in ("+", ";"):
                        net = None
                        break
                    if len(words) < 4 or words[0] != "(" or words[3] != ")":
                        raise LayoutError(f"{path}:{number}: bad connection in net {net}")
                    owner = None if words[1] == "PIN" else words[1].replace("\\", "")
                    nets[net].append((owner, words[2]))
                    words = words[4:]

    wanted = ["COMPONENTS", "NETS"] if with_nets else ["COMPONENTS"]
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in wanted:
            continue
        if name not in declared or section == name:
            raise LayoutError(f"{path}: {name} section missing or not ended")
        if len(found) != declared[name]:
            raise LayoutError(f"{path}: {name} declares {declared[name]}, holds {len(found)}")
    return components, nets


class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, components, nets, cells):
        self.components, self.nets, self.cells = components, nets, cells
        self.pins = {}
        self.driver = {}
        for net, connections in nets.items():
            for owner, pin in connections:
                if owner is None:
                    continue
                if owner not in components:
                    raise LayoutError(f"net {net} names unknown component {owner}")
                self.pins.setdefault(owner, {})[pin] = net
                if self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)

    def direction(self, owner, pin):
        master = self.cells.get(self.components[owner])
        if master is None:
            raise LayoutError(f"no LEF macro {self.components[owner]} for {owner}")
        if pin not in master["pins"]:
            raise LayoutError(f"{owner} ({self.components[owner]}) has no pin {pin}")
        return master["pins"][pin]

    def sinks(self, net):
        return [(owner, pin) for owner, pin in self.nets[net]
                if owner is None or self.direction(owner, pin) == "INPUT"]

    def outputs(self, owner):
        return [net for pin, net in self.pins.get(owner, {}).items()
                if self.direction(owner, pin) == "OUTPUT"]

    def clock_trees(self, roots):
        """Clock of each clock net, the cells that drive one, and the clock of each leaf pin."""
        clock_of_net, tree_cells, leaves = {}, set(), {}
        queue = []
        for net, connections in self.nets.items():
            for owner, pin in connections:
                if owner is None and pin in roots:
                    clock_of_net[net] = pin
                    queue.append(net)
        if len(queue) != len(roots):
            raise LayoutError(f"clock ports found: {sorted(clock_of_net.values())} of {sorted(roots)}")

        while queue:
            net = queue.pop()
            clock = clock_of_net[net]
            for owner, pin in self.sinks(net):
                if owner is None:
                    continue
                master = self.components[owner]
                kind = next((prefix for prefix in PASSES_CLOCK if master.startswith(prefix)), None)
                if kind is None or PASSES_CLOCK[kind] != pin:
                    leaves[(owner, pin)] = clock
                    continue
                tree_cells.add(owner)
                for out in self.outputs(owner):
                    if out not in clock_of_net:
                        clock_of_net[out] = clock
                        queue.append(out)
        return clock_of_net, tree_cells, leaves
