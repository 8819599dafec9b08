#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py : hold buffers of a layout by class and stage
# =============================================================================
import argparse
import collections
import re
import sys

from layout_nets import REGISTER, LayoutError, Netlist, read_def, read_lef

CLOCKS = {"core_clk", "cfg_clk", "npu_clk"}

# The router's hold repair names its buffers holdN. Design repair names its
# own load_slewN, setup repair rebufferN.
HOLD = re.compile(r"hold\d+$")

# A buffer whose sinks fall in several classes is counted under the first of
# these, so that it is scan shift only when nothing but scan inputs needs it.
ORDER = ["crossing", "shared cone", "memory pins", "functional", "scan enable",
         "output ports", "from input ports", "constants", "scan shift"]


def rank(kind):
    return next(index for index, base in enumerate(ORDER) if kind.startswith(base)), kind


def cone(start, step, memo, opened):
    """Tags reached from a net, step(net) giving (tags, next nets); memo keeps each net's result."""
    stack = [start]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        tags, following = step(net)
        pending = [other for other in following if other not in memo and other not in opened]
        if pending and net not in opened:
            opened.add(net)
            stack.extend(pending)
            continue
        memo[net] = frozenset(tags.union(*(memo.get(other, ()) for other in following)))
        stack.pop()
    return memo[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("stages", nargs="+", metavar="STAGE=DEF",
                        help="stage DEFs in flow order, the last one classified")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        if not path:
            raise LayoutError(f"stage {item} is not STAGE=DEF")
        stages.append((name, path))

    cells = read_lef(args.lef)
    components, nets = read_def(stages[-1][1])
    netlist = Netlist(components, nets, cells)
    clock_of_net, tree, leaves = netlist.clock_trees(CLOCKS)

    def clock_of(owner, pin):
        net = netlist.pins.get(owner, {}).get(pin)
        return clock_of_net.get(net, "unclocked")

    # Endpoints ahead of a net
    def forward(net):
        tags, following = set(), []
        for owner, pin in netlist.sinks(net):
            master = components[owner] if owner else ""
            if owner is None:
                tags.add(("output ports",))
            elif REGISTER.match(master):
                if pin == "SI":
                    tags.add(("scan",))
                elif pin == "SE":
                    tags.add(("scan enable",))
                elif pin != "CLK":
                    tags.add(("data", clock_of(owner, "CLK")))
            elif cells[master]["class"] == "BLOCK":
                tags.add(("memory",))
            elif master.startswith("ICG"):
                tags.add(("scan enable",) if pin == "SE" else ("data", clock_of(owner, "CLK")))
            else:
                following += netlist.outputs(owner)
        return tags, following

    # Launch points behind a net
    def backward(net):
        if net not in netlist.driver:
            ports = any(owner is None for owner, pin in nets[net])
            return ({"input port"} if ports else set()), []
        owner, pin = netlist.driver[net]
        master = components[owner]
        if REGISTER.match(master):
            return {clock_of(owner, "CLK")}, []
        if cells[master]["class"] == "BLOCK":
            return {clock_of(owner, "clk")}, []
        if master.startswith("TIE"):
            return set(), []
        return set(), [other for name, other in netlist.pins[owner].items()
                       if netlist.direction(owner, name) == "INPUT"]

    ahead, behind, opened_ahead, opened_behind = {}, {}, set(), set()

    def classes(buffer):
        outputs = netlist.outputs(buffer)
        if not outputs or not all(netlist.sinks(net) for net in outputs):
            raise LayoutError(f"hold buffer {buffer} drives a net without sink")
        source = netlist.pins[buffer].get("A")
        if source is None:
            raise LayoutError(f"hold buffer {buffer} has no input net")
        launch = cone(source, backward, behind, opened_behind)
        found = set()
        for net in outputs:
            for tag in cone(net, forward, ahead, opened_ahead):
                if tag[0] == "scan":
                    found.add("scan shift")
                elif tag[0] == "memory":
                    found.add("memory pins")
                elif tag[0] in ("scan enable", "output ports"):
                    found.add(tag[0])
                elif launch & CLOCKS - {tag[1]}:
                    if tag[1] in launch:
                        found.add(f"shared cone {'+'.join(sorted(launch & CLOCKS))}->{tag[1]}")
                    else:
                        found.add(f"crossing {'+'.join(sorted(launch & CLOCKS))}->{tag[1]}")
                elif tag[1] in launch:
                    found.add("functional " + tag[1])
                else:
                    found.add("from input ports" if "input port" in launch else "constants")
        return found

    # Hold buffers of the final layout
    buffers = sorted(name for name in components if HOLD.match(name))
    for name in buffers:
        if not re.match(r"(BUF|HB)", components[name]):
            raise LayoutError(f"{name} is a {components[name]}, not a buffer")

    # Stage that inserted each
    stage_of = {}
    print(f"{'stage':<10} {'hold buffers':>13} {'added':>8} {'removed':>8}")
    previous = set()
    for name, path in stages:
        present = set(buffers) if path == stages[-1][1] else \
            {cell for cell in read_def(path, with_nets=False)[0] if HOLD.match(cell)}
        for cell in present - previous:
            stage_of.setdefault(cell, name)
        print(f"{name:<10} {len(present):>13} {len(present - previous):>8} {len(previous - present):>8}")
        previous = present

    # Class by stage
    counts = collections.defaultdict(collections.Counter)
    areas = collections.defaultdict(float)
    mixed = collections.Counter()
    for buffer in buffers:
        found = classes(buffer)
        first = min(found, key=rank)
        counts[first][stage_of[buffer]] += 1
        areas[first] += cells[components[buffer]]["area"]
        if len(found) > 1:
            mixed[" + ".join(sorted(found, key=rank))] += 1

    names = [name for name, path in stages]
    print()
    print(f"{'class':<38}" + "".join(f"{name:>9}" for name in names) + f"{'total':>9}{'area_um2':>11}")
    for kind in sorted(counts, key=rank):
        row = counts[kind]
        print(f"{kind:<38}" + "".join(f"{row[name]:>9}" for name in names)
              + f"{sum(row.values()):>9}{areas[kind]:>11.1f}")
    totals = collections.Counter(stage_of[buffer] for buffer in buffers)
    print(f"{'all':<38}" + "".join(f"{totals[name]:>9}" for name in names)
          + f"{len(buffers):>9}{sum(areas.values()):>11.1f}")
    stage_area = collections.Counter()
    for buffer in buffers:
        stage_area[stage_of[buffer]] += cells[components[buffer]]["area"]
    print(f"{'area_um2':<38}" + "".join(f"{stage_area[name]:>9.1f}" for name in names))

    print()
    print(f"mixed buffers {sum(mixed.values())}, counted under their first class")
    for kinds, count in mixed.most_common():
        print(f"  {count:>7}  {kinds}")

    standard = sum(cells[master]["area"] for master in components.values()
                   if cells[master]["class"] not in ("BLOCK", "CORE SPACER", "CORE WELLTAP"))
    hold_area = sum(areas.values())
    print()
    print(f"hold buffer area {hold_area:.1f} um2 of {standard:.1f} um2 standard cells "
          f"without fill and taps ({100 * hold_area / standard:.1f}%)")


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
