#!/usr/bin/env python3
# =============================================================================
# equiv_netlist.py : layout netlist without the given output ports
# =============================================================================
import argparse
import re
import sys

# The scan chains end on outputs that the source ties to zero. eqcheck would
# compare them, so each listed output becomes an inner wire of the copy and
# keeps its drivers.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--remove-port", action="append", required=True, dest="ports")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
if header is None:
    sys.exit("equiv_netlist: no module header in " + args.netlist)
port_list = header.group(1)

for port in args.ports:
    port_list, count = re.subn(r"\s*,\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,\s*",
                               "", port_list, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: {port} is not in the port list")
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {port}")

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
text = text[:header.start(1)] + port_list + text[header.end(1):]
with open(args.out, "w") as stream:
    stream.write(text)
print(f"equiv_netlist: {', '.join(args.ports)} taken off the ports")
