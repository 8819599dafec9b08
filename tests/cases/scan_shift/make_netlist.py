#!/usr/bin/env python3
# =============================================================================
# make_netlist.py : netlist with one scan register cut off scan_en
# =============================================================================
import argparse
import re
import sys

# The first scan register of the netlist gets its scan enable tied low, as a
# broken branch of the scan_en tree would leave it. Its chain then loads
# functional data in place of the bit before it, and the shift check must fail.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()
flop = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.M | re.S)
if flop is None:
    sys.exit("make_netlist: no scan register in the netlist")
statement = flop.group(0)
broken = re.sub(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", statement, count=1)
if broken == statement:
    sys.exit("make_netlist: the scan register has no SE connection")
with open(args.out, "w") as stream:
    stream.write(text[:flop.start()] + broken + text[flop.end():])
print(f"make_netlist: {flop.group(1).strip()} has SE tied low")
