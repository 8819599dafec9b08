#!/usr/bin/env python3
# =============================================================================
# crossing_skew.py : pin skew that the core_clk and cfg_clk crossings tolerate
# =============================================================================
import argparse
import sys

PATHS = [(frm, to, check) for frm, to in (("core_clk", "cfg_clk"), ("cfg_clk", "core_clk"))
         for check in ("setup", "hold")]


def read_summary(path, corner):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != corner or (fields[1], fields[2], fields[3]) not in PATHS:
                raise ValueError(f"{path}:{number}: unexpected line: {line.rstrip()}")
            slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
    missing = [p for p in PATHS if p not in slacks]
    if missing:
        raise ValueError(f"{path}: no slack for {', '.join(' '.join(p) for p in missing)}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", nargs="+", required=True, help="CORNER=FILE")
    args = parser.parse_args()

    rows = []
    late = early = None
    try:
        for item in args.summary:
            corner, path = item.split("=", 1)
            slacks = read_summary(path, corner)
            for key in PATHS:
                rows.append((corner, *key, slacks[key]))

            # cfg_clk late at its pin takes its lateness from the hold of paths into
            # cfg_clk and the setup of paths out of it; early, the other two.
            corner_late = min(slacks[("core_clk", "cfg_clk", "hold")], slacks[("cfg_clk", "core_clk", "setup")])
            corner_early = min(slacks[("core_clk", "cfg_clk", "setup")], slacks[("cfg_clk", "core_clk", "hold")])
            late = corner_late if late is None else min(late, corner_late)
            early = corner_early if early is None else min(early, corner_early)
    except (OSError, ValueError) as error:
        print(f"crossing_skew: FAIL: {error}")
        return 1

    for corner, frm, to, check, slack in rows:
        print(f"{corner:3s} {frm:8s} -> {to:8s} {check:5s} {slack:8.1f} ps")
    if late < 0 or early < 0:
        print(f"crossing_skew: FAIL: a crossing path fails with the pins aligned (late {late:.1f}, early {early:.1f} ps)")
        return 1
    print(f"cfg_clk may arrive up to {late:.1f} ps after core_clk and {early:.1f} ps before it at the pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
