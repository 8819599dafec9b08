#!/usr/bin/env python3
# =============================================================================
# cell_models.py : LVT and SLVT simulation models from the kit's RVT ones
# =============================================================================
import argparse
import pathlib
import re
import sys

# The kit ships behavioural models for RVT only. LVT and SLVT cells have the
# same function, so each module is repeated under their names, and the
# primitives that all of them use are kept once.
SUFFIX = "_ASAP7_75t_R"
VARIANTS = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
parser.add_argument("out")
args = parser.parse_args()

folder = pathlib.Path(args.kit)
sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
if len(sources) < 6 or not all(path.exists() for path in sources):
    sys.exit(f"cell_models: the kit's models are missing from {folder}")

modules = []
primitives = {}
for path in sources:
    text = path.read_text()
    for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules += [match.group(0) for match in
                re.finditer(r"^\s*module\s+\w+.*?^\s*endmodule", text, re.M | re.S)]

lines = ["`timescale 1ps/1ps"] + list(primitives.values())
count = 0
for module in modules:
    if SUFFIX not in module:
        continue
    for variant in VARIANTS:
        lines.append(module.replace(SUFFIX, variant))
        count += 1
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"cell_models: {count} modules, {len(primitives)} primitives")
