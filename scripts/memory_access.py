#!/usr/bin/env python3
# =============================================================================
# memory_access.py : memory enable duty and gated clock power
# =============================================================================
import argparse
import collections
import json
import re
import sys

from power_groups import MEMORY_KINDS, PowerError, memory_kind, read_table

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate (1/s) and static probability of every net or pin."""
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.strip())
            if not found:
                raise PowerError(f"{path}:{number}: activity line does not parse")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def clock_edge_pj(path):
    """Energy of one edge on a macro's clk pin, from its Liberty file."""
    with open(path) as stream:
        text = stream.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
    units = re.search(r"voltage_unit\s*:\s*\"1V\"", text) and \
        re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    start = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{", text)
    if not (cell and units and start):
        raise PowerError(f"{path}: no cell, units of 1 V and 1 pF, or clk pin")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    edges = {}
    for edge, values in re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"",
                                   text[start.end():end]):
        numbers = [float(value) for value in values.split(",")]
        if max(numbers) != min(numbers):
            raise PowerError(f"{path}: clk {edge}_power depends on slew ({values}), not modelled here")
        edges[edge] = numbers[0]
    if set(edges) != {"rise", "fall"}:
        raise PowerError(f"{path}: clk pin without rise and fall power")
    return cell.group(1), edges["rise"], edges["fall"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="macro Liberty file")
    parser.add_argument("--table", required=True, help="power check instance table")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--gate-cell", default="ICGx2_ASAP7_75t_L")
    parser.add_argument("--macros", type=int, default=26)
    parser.add_argument("activity", help="activity file of the workload run")
    args = parser.parse_args()

    energy = {}
    for path in args.lib:
        cell, rise, fall = clock_edge_pj(path)
        energy[cell] = (rise, fall)
        print(f"{cell}: clk {rise:.3f} pJ rising, {fall:.3f} pJ falling")

    table = read_table(args.table)
    activity = read_activity(args.activity)
    with open(args.report) as stream:
        total = json.load(stream)["figures"]["power_mw"]

    macros = [(name, cell, internal) for name, cell, internal, *rest in table if cell in energy]
    if len(macros) != args.macros:
        raise PowerError(f"table holds {len(macros)} macros of {args.macros}")
    missing = [name for name, cell, internal in macros
               if name + ".ce_in" not in activity or name + ".clk" not in activity]
    if missing:
        raise PowerError(f"{len(missing)} macros without ce_in or clk activity, first {missing[0]}")
    if "core_clk" not in activity:
        raise PowerError("no activity on core_clk")
    edges_per_s = activity["core_clk"][0]
    print(f"core_clk {edges_per_s / 2e6:.1f} MHz in the activity file")

    # Each macro
    order = [kind for kind, pattern in MEMORY_KINDS] + ["other memories"]
    print()
    print(f"{'macro':<56} {'duty':>7} {'clk_mw':>7} {'int_mw':>7} {'other':>6} {'ungated':>8} {'gated':>7}")
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    as_run_total, free_running = 0.0, 0
    for name, cell, internal in sorted(macros, key=lambda row: (order.index(memory_kind(row[0])), row[0])):
        duty = activity[name + ".ce_in"][1]
        per_edge = sum(energy[cell]) / 2 * 1e-12
        as_run = activity[name + ".clk"][0] * per_edge * 1e3
        ungated = edges_per_s * per_edge * 1e3
        gated = duty * ungated
        print(f"{name:<56} {100 * duty:>6.2f}% {as_run:>7.3f} {1e3 * internal:>7.3f} "
              f"{1e3 * internal - as_run:>6.3f} {ungated:>8.3f} {gated:>7.3f}")
        as_run_total += as_run
        # A macro whose clock pin already runs below core_clk has its gate.
        free_running += as_run > 0.99 * ungated
        row = kinds[memory_kind(name)]
        row[0] += 1
        row[1] += duty
        row[2] += ungated
        row[3] += gated

    # Each kind
    print()
    print(f"{'memories':<22} {'macros':>6} {'mean_duty':>10} {'ungated_mw':>11} {'gated_mw':>9} {'saved_mw':>9}")
    for kind in [kind for kind in order if kind in kinds]:
        count, duty, ungated, gated = kinds[kind]
        print(f"{kind:<22} {count:>6} {100 * duty / count:>9.2f}% {ungated:>11.3f} {gated:>9.3f} {ungated - gated:>9.3f}")
    count, duty, ungated, gated = (sum(row[i] for row in kinds.values()) for i in range(4))
    print(f"{'all':<22} {count:>6} {100 * duty / count:>9.2f}% {ungated:>11.3f} {gated:>9.3f} {ungated - gated:>9.3f}")

    # Prediction with one gate a macro
    gates = [watts[3] for name, cell, *watts in table if cell == args.gate_cell]
    if not gates:
        raise PowerError(f"no {args.gate_cell} in the table to estimate a gate from")
    gate_mw = 1e3 * sum(gates) / len(gates)
    predicted = total - (as_run_total - gated) + free_running * gate_mw
    print()
    print(f"check total              {total:9.3f} mW")
    print(f"memory clock saved       {gated - as_run_total:9.3f} mW")
    print(f"{free_running} gates at {1e3 * gate_mw:.2f} uW    {free_running * gate_mw:+9.3f} mW "
          f"(mean of {len(gates)} {args.gate_cell})")
    print(f"predicted total          {predicted:9.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
