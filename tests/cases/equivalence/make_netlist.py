#!/usr/bin/env python3
# =============================================================================
# make_netlist.py : netlist with one memory write enable inverted
# =============================================================================
import argparse
import re
import sys

# The inverter or buffer that drives the write enable of the first memory in
# the netlist becomes the other of the two, so that memory is written exactly
# when it should not be. The pin is compared directly, and the equivalence
# check must find the difference.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()
memory = re.search(r"^\s*fakeram_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
if memory is None:
    sys.exit("make_netlist: no memory in the netlist")
enable = re.search(r"\.we_in\(\s*(\\\S+\s|[^()\s]+)\s*\)", memory.group(2))
if enable is None:
    sys.exit("make_netlist: the memory has no write enable connection")
net = enable.group(1).strip()

driver = re.search(r"^(\s*)(INV|BUF)\w*?_ASAP7_75t_(\w+)(\s+(\\\S+|\w+)\s*\([^;]*?\.Y\(\s*"
                   + re.escape(net) + r"\s*\)[^;]*;)", text, re.M | re.S)
if driver is None:
    sys.exit(f"make_netlist: the write enable {net} is not driven by an inverter or buffer")
swapped = "BUFx2" if driver.group(2) == "INV" else "INVx2"
statement = f"{driver.group(1)}{swapped}_ASAP7_75t_{driver.group(3)}{driver.group(4)}"
with open(args.out, "w") as stream:
    stream.write(text[:driver.start()] + statement + text[driver.end():])
print(f"make_netlist: {driver.group(5)} driving {memory.group(1).strip()} we_in is now {swapped}")
