#!/usr/bin/env python3
# =============================================================================
# make_netlist.py : netlist with one memory clock gate open in shift
# =============================================================================
import argparse
import re
import sys

# The memory's clock gate gets scan_en on its test pin, as the lanes' gates
# have it. The gate is then open for the whole shift, and the scan bench must
# count the memory's clock edges.
STATEMENT = r"^\s*({cell})\s+(\\\S+|\w+)\s*\((.*?)\);"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SCAN_ENABLE = "scan_en"

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--memory", help="macro whose gate is opened; the last by name by default")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()


def plain(name):
    return name.strip().lstrip("\\")


def pins(statement):
    return {pin: plain(net) for pin, net in CONNECTION.findall(statement.group(3)) if net}


memories = {plain(found.group(2)): found
            for found in re.finditer(STATEMENT.format(cell=r"fakeram_\w+"), text, re.M | re.S)}
if not memories:
    sys.exit("make_netlist: no memory macro in the netlist")
memory = args.memory or sorted(memories)[-1]
if memory not in memories:
    sys.exit(f"make_netlist: no memory macro {memory}")
clock = pins(memories[memory]).get("clk")

gate = next((found for found in re.finditer(STATEMENT.format(cell=r"ICG\w+"), text, re.M | re.S)
             if pins(found).get("GCLK") == clock), None)
if clock is None or gate is None:
    sys.exit(f"make_netlist: no clock gate drives {memory} clk")
statement = gate.group(0)
opened = re.sub(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".SE({SCAN_ENABLE})", statement, count=1)
if opened == statement:
    sys.exit(f"make_netlist: {plain(gate.group(2))} has no SE connection")

with open(args.out, "w") as stream:
    stream.write(text[:gate.start()] + opened + text[gate.end():])
print(f"make_netlist: {plain(gate.group(2))} SE on {SCAN_ENABLE}, so {memory} is clocked in shift")
