#!/usr/bin/env python3
# =============================================================================
# check_final.py : Vt mix, fill and utilization of the final layout
# =============================================================================
import argparse
import sys

from def_reader import LayoutError, read_def, read_lef_sizes

FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--settings", required=True, help="flow settings holding slvt_share_max")
args = parser.parse_args()

try:
    with open(args.settings) as stream:
        words = [line.split() for line in stream]
    limit = next(float(line[2]) for line in words if line[:2] == ["set", "slvt_share_max"])
    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lefs)
except (LayoutError, OSError, StopIteration, ValueError) as error:
    print(f"final: FAIL, cannot check: {error}")
    sys.exit(1)

cells = slvt = 0
logic_area = fill_area = macro_area = 0.0
unknown = [master for name, master, *rest in layout["components"] if master not in sizes]
if unknown or not layout["components"]:
    print(f"final: FAIL, {len(unknown)} cells have no LEF, such as {unknown[:1]}")
    sys.exit(1)
for name, master, status, x, y, orient in layout["components"]:
    width, height, kind = sizes[master]
    area = width * height
    if kind == "BLOCK":
        macro_area += area
    elif master.startswith(FILL):
        fill_area += area
    else:
        logic_area += area
        if not master.startswith(TAP):
            cells += 1
            slvt += master.endswith("_SL")

# Rows: every site of every row must hold a cell
row_area = 0.0
site_height = 0.27
text = layout["text"]
for line in text.splitlines():
    if line.startswith("ROW "):
        fields = line.split()
        count_x, step_x = int(fields[7]), int(fields[11]) * layout["scale"]
        row_area += count_x * step_x * site_height

x1, y1, x2, y2 = layout["core"]
core_area = (x2 - x1) * (y2 - y1)
share = slvt / cells if cells else 1.0
utilization = (logic_area + macro_area) / core_area
filled = (logic_area + fill_area) / row_area if row_area else 0.0

print(f"{'cells':<24} {cells:>10}")
print(f"{'slvt_share_pct':<24} {100 * share:>10.1f}   limit {100 * limit:.0f}")
print(f"{'cell_area_um2':<24} {logic_area:>10.1f}")
print(f"{'macro_area_um2':<24} {macro_area:>10.1f}")
print(f"{'utilization_pct':<24} {100 * utilization:>10.1f}")
print(f"{'rows_filled_pct':<24} {100 * filled:>10.3f}")

faults = []
if share > limit:
    faults.append(f"SLVT is {100 * share:.1f}% of the cells")
gap = row_area - logic_area - fill_area
if abs(gap) > 0.001:
    faults.append(f"the rows hold {gap:.3f} um2 more or less than their cells")
for fault in faults:
    print(f"final: FAIL, {fault}")
if faults:
    sys.exit(1)
print("final: pass")
