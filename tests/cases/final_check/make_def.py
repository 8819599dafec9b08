#!/usr/bin/env python3
# =============================================================================
# make_def.py : final DEF with too many SLVT cells and a gap in a row
# =============================================================================
import argparse
import re

# Four of every ten LVT logic cells become their SLVT twins, which puts SLVT
# over the specification's share, and the first filler is taken out, which
# leaves a row short of cells. The final check must find both.
parser = argparse.ArgumentParser()
parser.add_argument("final_def")
parser.add_argument("out")
args = parser.parse_args()

with open(args.final_def) as stream:
    lines = stream.read().split("\n")

count = 0
removed = False
result = []
for line in lines:
    match = re.match(r"^(\s*-\s+\S+\s+)(\S+)(_ASAP7_75t_)L(\s.*)$", line)
    if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
        count += 1
        if count % 10 < 4:
            line = f"{match.group(1)}{match.group(2)}{match.group(3)}SL{match.group(4)}"
    if not removed and re.match(r"^\s*-\s+\S+\s+FILLER", line):
        removed = True
        continue
    result.append(line)

text = "\n".join(result)
total = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text.replace(total.group(0), f"COMPONENTS {int(total.group(1)) - int(removed)} ;", 1)
with open(args.out, "w") as stream:
    stream.write(text)
