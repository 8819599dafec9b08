#!/usr/bin/env python3
# =============================================================================
# power_groups.py : sign-off power by group of cells
# =============================================================================
import argparse
import collections
import csv
import json
import re
import sys
import tomllib

from layout_nets import REGISTER, LayoutError, Netlist, read_def, read_lef

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MEMORY_KINDS = [
    ("luma line buffers", r"u_line_buffer\.g_luma"),
    ("chroma line buffers", r"u_line_buffer\.g_chroma"),
    ("tile maps", r"u_tile_map\."),
    ("seam strips", r"u_seam_blender\."),
    ("coefficient stores", r"u_coef_store"),
]
TOLERANCE_MW = 0.01


class PowerError(Exception):
    pass


def memory_kind(instance):
    return next((kind for kind, pattern in MEMORY_KINDS if re.search(pattern, instance)), "other memories")


def read_table(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerError(f"{path}: column {', '.join(missing)} missing")
        index = [header.index(column) for column in COLUMNS]
        table = []
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields of {len(header)}")
                name, cell, *watts = [row[i] for i in index]
                watts = [float(value) for value in watts]
            except ValueError as error:
                raise PowerError(f"{path}:{number}: row does not parse ({error})")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise PowerError(f"{path}:{number}: {name} total is not the sum of its parts")
            table.append((name, cell, *watts))
    if not table:
        raise PowerError(f"{path}: no instance rows")
    return table


def group_of(name, components, cells, tree):
    cell = components[name]
    if cells[cell]["class"] == "BLOCK":
        return "memory: " + memory_kind(name)
    if name in tree:
        return "clock: gates" if cell.startswith("ICG") else "clock: buffers"
    return "registers" if REGISTER.match(cell) else "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("table", help="power check instance table")
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("layout", help="DEF of the layout that the check read")
    args = parser.parse_args()

    table = read_table(args.table)
    with open(args.report) as stream:
        figures = json.load(stream)["figures"]
    with open(args.limits, "rb") as stream:
        macro_mw = tomllib.load(stream)["power"]["macro_mw"]

    cells = read_lef(args.lef)
    components, nets = read_def(args.layout)
    netlist = Netlist(components, nets, cells)
    clock_of_net, tree, leaves = netlist.clock_trees({"core_clk", "cfg_clk", "npu_clk"})

    # Table against layout
    names = {name for name, *rest in table}
    if len(names) != len(table):
        raise PowerError("table names an instance twice")
    absent = names - components.keys()
    if absent:
        raise PowerError(f"{len(absent)} table instances not in the layout, first {sorted(absent)[0]}")
    if len(names) != len(components):
        raise PowerError(f"table has {len(names)} instances, layout {len(components)}")

    # Groups
    dynamic = collections.defaultdict(lambda: [0.0, 0.0])
    fixed = collections.defaultdict(float)
    counts = collections.Counter()
    leakage = 0.0
    for name, cell, internal, switching, leak, total in table:
        if components[name] != cell:
            raise PowerError(f"{name} is {cell} in the table, {components[name]} in the layout")
        group = group_of(name, components, cells, tree)
        if group.startswith("memory"):
            if cell not in macro_mw:
                raise PowerError(f"no [power] macro_mw for {cell}")
            fixed[group] += macro_mw[cell] * 1e-3
        dynamic[group][0] += internal
        dynamic[group][1] += switching
        counts[group] += 1
        leakage += leak

    # Table sums against the check's own figures
    for figure, column in (("internal_power_mw", 2), ("switching_power_mw", 3), ("leakage_power_mw", 4)):
        measured = 1e3 * sum(row[column] for row in table)
        if abs(measured - figures[figure]) > TOLERANCE_MW:
            raise PowerError(f"table {figure} {measured:.3f} mW, report {figures[figure]:.3f} mW")

    order = [f"memory: {kind}" for kind, pattern in MEMORY_KINDS] + ["memory: other memories",
             "clock: buffers", "clock: gates", "registers", "logic"]
    total = figures["power_mw"]
    print(f"{'group':<32} {'cells':>7} {'internal':>9} {'switching':>10} {'array':>8} {'total_mw':>9} {'share':>7}")
    groups_mw = 0.0
    for group in order:
        if group not in dynamic:
            continue
        internal, switching = (1e3 * value for value in dynamic[group])
        array = 1e3 * fixed[group]
        mw = internal + switching + array
        groups_mw += mw
        print(f"{group:<32} {counts[group]:>7} {internal:>9.3f} {switching:>10.3f} {array:>8.3f} "
              f"{mw:>9.3f} {100 * mw / total:>6.1f}%")
    groups_mw += 1e3 * leakage
    print(f"{'leakage (every cell)':<32} {len(table):>7} {'':>9} {'':>10} {'':>8} "
          f"{1e3 * leakage:>9.3f} {100e3 * leakage / total:>6.1f}%")

    memory_mw = sum(1e3 * (sum(dynamic[group]) + fixed[group]) for group in dynamic if group.startswith("memory"))
    clock_mw = sum(1e3 * sum(dynamic[group]) for group in dynamic if group.startswith("clock"))
    print()
    macros = sum(counts[group] for group in counts if group.startswith("memory"))
    print(f"memories       {macros:>3} macros {memory_mw:9.3f} mW  {100 * memory_mw / total:5.1f}%")
    print(f"clock network  {len(tree):>3} cells  {clock_mw:9.3f} mW  {100 * clock_mw / total:5.1f}%")
    print(f"groups {groups_mw:.3f} mW, check total {total:.3f} mW")
    if abs(groups_mw - total) > TOLERANCE_MW:
        raise PowerError(f"groups sum to {groups_mw:.3f} mW, check total is {total:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (PowerError, LayoutError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
