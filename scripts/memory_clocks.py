#!/usr/bin/env python3
# =============================================================================
# memory_clocks.py : memory clock pins of a netlist for the scan bench
# =============================================================================
import argparse
import re
import sys

MEMORY = re.compile(r"^\s*(fakeram_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"memory_clocks: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="sru_top")
parser.add_argument("--macros", type=int, default=26, help="memory macros expected")
parser.add_argument("--header", required=True, help="SystemVerilog include for the scan bench")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()
module = re.search(rf"^module\s+{re.escape(args.top)}\b(.*?)^endmodule", text, re.M | re.S)
if module is None:
    fail(f"{args.netlist} has no module {args.top}")
memories = sorted((name, cell) for cell, name in MEMORY.findall(module.group(1)))
if len(memories) != args.macros:
    fail(f"{args.netlist} has {len(memories)} memory macros, {args.macros} expected")

# An escaped name ends at white space, so the reference keeps one before the dot.
references = [f"dut.{name} .clk" if name.startswith("\\") else f"dut.{name}.clk" for name, cell in memories]
names = [name.lstrip("\\") for name, cell in memories]
with open(args.header, "w") as stream:
    stream.write("`define MEMORY_CLOCKS\n")
    stream.write(f"localparam int MEMORIES = {len(memories)};\n")
    stream.write("localparam string MEMORY [MEMORIES] = '{\n")
    stream.write(",\n".join(f"  \"{name}\"" for name in names) + "\n};\n")
    stream.write("wire memory_clock [MEMORIES];\n")
    for index, reference in enumerate(references):
        stream.write(f"assign memory_clock[{index}] = {reference};\n")

for (name, cell), plain in zip(memories, names):
    print(f"{cell:<16} {plain}")
print(f"memory_clocks: {len(memories)} macros written to {args.header}")
