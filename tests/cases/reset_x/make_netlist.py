#!/usr/bin/env python3
# =============================================================================
# make_netlist.py : netlist whose cfg reset synchronizer input floats
# =============================================================================
import argparse
import re
import sys

# The first stage of cfg_rst_n's synchronizer loses its input, as an open in
# the reset's path would leave it. The cfg domain then never leaves the
# unknown start state, and the reset check must fail.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()
stage = re.search(r"^\s*\w+\s+\\u_cfg_rst\.u_sync\.stage1\S*\s*\(.*?\);", text, re.M | re.S)
if stage is None:
    sys.exit("make_netlist: no first stage of the cfg reset synchronizer")
broken = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(1'bz)", stage.group(0), count=1)
if broken == stage.group(0):
    sys.exit("make_netlist: the synchronizer stage has no D connection")
with open(args.out, "w") as stream:
    stream.write(text[:stage.start()] + broken + text[stage.end():])
print("make_netlist: u_cfg_rst first stage input left open")
