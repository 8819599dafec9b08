#!/usr/bin/env python3
# =============================================================================
# make_lef.py : LEF abstract copies with one pin moved or a comment
# =============================================================================
import argparse
import re
import sys

# A pin moved by one track along its edge (0.048 um on M4 and M5) must fail
# the comparison. An added comment line must pass it and be listed.
TRACK = 0.048

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--moved", metavar="PIN", help="move every shape of this pin along its edge")
parser.add_argument("--note", help="put this comment line first")
args = parser.parse_args()

with open(args.lef) as stream:
    text = stream.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if size is None:
    sys.exit(f"make_lef: {args.lef} has no SIZE")
height = float(size.group(2))


def shifted(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    if y0 <= 0 or y1 >= height:
        x0, x1 = x0 + TRACK, x1 + TRACK
    else:
        y0, y1 = y0 + TRACK, y1 + TRACK
    return f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


if args.moved:
    pin = re.search(rf"^\s*PIN\s+{re.escape(args.moved)}\s*\n.*?^\s*END\s+{re.escape(args.moved)}\s*$",
                    text, re.M | re.S)
    if pin is None:
        sys.exit(f"make_lef: {args.lef} has no pin {args.moved}")
    body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shifted, pin.group(0))
    text = text[:pin.start()] + body + text[pin.end():]
if args.note:
    text = f"# {args.note}\n{text}"
with open(args.out, "w") as stream:
    stream.write(text)
print(f"make_lef: {args.out}")
