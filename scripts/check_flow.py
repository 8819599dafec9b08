# =============================================================================
# check_flow.py : the routed layout's slack and router markers
# =============================================================================
"""Fails on negative slack or router markers that signoff/pending does not list.

Reads the final stage's slack table and router report. A miss stands only
when a row of the pending list covers its key, named as the sign-off command
names the same item: sru:slack:setup/MODE/CORNER, sru:slack:hold/MODE/CORNER
(corner SS or FF) or sru:routing:router_violations.
"""

import argparse
import fnmatch
import os
import re
import sys


def read_pending(path):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, pending):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)


def read_slack(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:5] != ["scene", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]:
        raise SystemExit(f"check_flow: {path} has no slack table")
    rows = {}
    for fields in lines[1:]:
        if len(fields) != 5 or not re.fullmatch(r"\w+_(slow|fast)", fields[0]):
            raise SystemExit(f"check_flow: unparsed line in {path}: {' '.join(fields)}")
        rows[fields[0]] = [float(value) for value in fields[1:]]
    if not rows:
        raise SystemExit(f"check_flow: {path} lists no scene")
    return rows


def read_markers(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="folder of the final stage's reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    for name in ("slack.rpt", "drc.rpt"):
        if not os.path.exists(os.path.join(args.stage, name)):
            raise SystemExit(f"check_flow: {name} missing in {args.stage}")

    pending = read_pending(args.pending)
    faults = 0

    for scene, (setup_wns, _, hold_wns, _) in read_slack(os.path.join(args.stage, "slack.rpt")).items():
        mode, role = scene.rsplit("_", 1)
        corner = {"slow": "SS", "fast": "FF"}[role]
        for kind, value in (("setup", setup_wns), ("hold", hold_wns)):
            key = f"sru:slack:{kind}/{mode}/{corner}"
            if value >= 0:
                print(f"pass {key} {value:+.1f} ps")
            elif listed(key, pending):
                print(f"open {key} {value:+.1f} ps (listed in the pending list)")
            else:
                print(f"FAIL {key} {value:+.1f} ps")
                faults += 1

    markers = read_markers(os.path.join(args.stage, "drc.rpt"))
    key = "sru:routing:router_violations"
    if markers == 0:
        print(f"pass {key} 0")
    elif listed(key, pending):
        print(f"open {key} {markers} (listed in the pending list)")
    else:
        print(f"FAIL {key} {markers}")
        faults += 1

    print(f"check_flow: {'FAIL' if faults else 'PASS'} ({faults} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
