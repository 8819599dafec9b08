#!/usr/bin/env python3
# =============================================================================
# net_wires.py : wire length and vias by layer of some nets
# =============================================================================
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"net_wires: FAIL, {message}")
    sys.exit(1)


def net_section(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if units is None or start < 0 or end < 0:
        fail(f"{path} has no units or no NETS section")
    return int(units.group(1)), text[start:end]


def wires(path, names):
    """Length in um by layer and via count by via name, for each named net."""
    scale, section = net_section(path)
    found = {}
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in names:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", entry)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for match in POINT.finditer(part):
                x, y = match.group(1), match.group(2)
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                points.append((x, y))
            for first, second in zip(points, points[1:]):
                lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / scale
            tail = part[part.rfind(")") + 1:].split() if ")" in part else []
            for word in tail:
                if word.upper().startswith("VIA") or re.match(r"^V\d", word):
                    vias[word] += 1
        found[name] = (lengths, vias)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    before = wires(args.before, names)
    after = wires(args.after, names)
    missing = sorted(name for name in names if name not in after)
    if missing:
        fail(f"{len(missing)} nets are not in {args.after}, such as {missing[0]}")

    layers = sorted({layer for table in (before, after) for lengths, _ in table.values() for layer in lengths})
    print(f"{'layer':8s} {'before_um':>10s} {'after_um':>10s} {'added_um':>10s}")
    totals = [0.0, 0.0]
    for layer in layers:
        old = sum(lengths[layer] for lengths, _ in before.values())
        new = sum(lengths[layer] for lengths, _ in after.values())
        totals[0] += old
        totals[1] += new
        print(f"{layer:8s} {old:10.1f} {new:10.1f} {new - old:10.1f}")
    print(f"{'all':8s} {totals[0]:10.1f} {totals[1]:10.1f} {totals[1] - totals[0]:10.1f}")
    kinds = sorted({via for table in (before, after) for _, vias in table.values() for via in vias})
    print(f"\n{'via':12s} {'before':>8s} {'after':>8s} {'added':>8s}")
    for via in kinds:
        old = sum(vias[via] for _, vias in before.values())
        new = sum(vias[via] for _, vias in after.values())
        print(f"{via:12s} {old:8d} {new:8d} {new - old:8d}")
    print(f"\n{len(after)} nets, {len(before)} of them in the first DEF")
    print(f"\n{'net':28s} {'after_um':>9s}")
    for name in sorted(after):
        print(f"{name:28s} {sum(after[name][0].values()):9.1f}")


if __name__ == "__main__":
    main()
