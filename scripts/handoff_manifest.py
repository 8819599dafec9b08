#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : hand-off inputs, sign-off summary and manifest
# =============================================================================
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

from check_abstract import CheckError, read_abstract

# Largest gap between the mean clock latency of the hand-off session and
# sign-off's own, in ps. Both average the same registers' arrivals.
LATENCY_TOLERANCE = 2.0

FIGURES = [
    ("period_ns", "core_clk period (ns)"),
    ("setup_slack_ns", "worst setup slack (ns)"),
    ("hold_slack_ns", "worst hold slack (ns)"),
    ("clock_latency_ns", "mean clock latency (ns)"),
    ("clock_skew_ns", "clock skew (ns)"),
    ("port_skew_ns", "port register skew (ns)"),
    ("clock_slew_ps", "clock slew at TT (ps)"),
    ("synth_cells", "synthesized cells"),
    ("registers", "registers"),
    ("placed_cells", "placed cells"),
    ("die_width_um", "die width (um)"),
    ("die_height_um", "die height (um)"),
    ("utilisation_pct", "utilization (%)"),
    ("wire_length_um", "wire length (um)"),
    ("router_violations", "router violations"),
    ("drc_violations", "DRC violations"),
    ("power_mw", "power, workload at TT (mW)"),
    ("leakage_power_mw", "leakage power (mW)"),
    ("ir_drop_pct", "static IR drop (%)"),
    ("bench_luma_px_per_cycle", "luma pixels per cycle"),
    ("lines_percent", "line coverage (%)"),
    ("mutants_percent", "mutants caught (%)"),
]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isdir(run):
        raise HandoffError(f"sign-off run folder {run} does not exist")
    if not os.path.isfile(path):
        raise HandoffError(f"sign-off run folder {run} has no report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise HandoffError(f"{path} cannot be read: {error}")
    if "verdict" not in report or "checks" not in report:
        raise HandoffError(f"{path} has no verdict or checks")
    return report


def read_table(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The views are only worth handing over together with the sign-off run that
# read the same layout, so the layout files must still be the ones it hashed.
def layout_faults(report, run, layout):
    faults = []
    hashed = report.get("inputs", {})
    for path in layout:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
        elif path not in hashed:
            faults.append(f"sign-off run {run} did not read {path}")
        elif hashed[path] != sha256(path):
            faults.append(f"{path} has changed since sign-off run {run} read it")
    return faults


def check_inputs(args):
    report = read_report(args.run)
    faults = []
    for corner in args.corners:
        path = os.path.join(args.run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
    if not os.path.isfile(args.database) or os.path.getsize(args.database) == 0:
        faults.append(f"{args.database} is missing or empty")
    faults += layout_faults(report, args.run, args.layout)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        raise HandoffError(f"{len(faults)} inputs are not fit for hand-off")
    print(f"hand-off inputs: sign-off run {args.run} (SIGNOFF {report['verdict']}) read this layout")


# -----------------------------------------------------------------------------
# Sign-off summary
# -----------------------------------------------------------------------------
def write_summary(report, run, path):
    lines = [f"Sign-off summary of {report.get('top', '?')}", ""]
    lines.append(f"{'run':<10} {run} ({os.path.realpath(run)})")
    lines.append(f"{'started':<10} {run_started(run)}")
    lines.append(f"{'finished':<10} {utc(os.path.getmtime(os.path.join(run, 'report.json')))}")
    lines.append(f"{'command':<10} signoff {report.get('version', '?')}")
    lines += ["", f"SIGNOFF {report['verdict']}", "", "Checks", ""]
    for name, check in report["checks"].items():
        lines.append(f"  {name:<12} {check['status']}")
        for item in check.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"  {'':<12} {item['status']} {item['name']}: {item['text']}")
    lines += ["", "Main figures", ""]
    figures = report.get("figures", {})
    for key, label in FIGURES:
        if key in figures:
            lines.append(f"  {label:<30} {figures[key]:>14.6g}")
    slacks = sorted(key for key in figures if re.fullmatch(r"(setup|hold)_slack_\w+_(SS|TT|FF)_ns", key))
    for key in slacks:
        lines.append(f"  {key:<30} {figures[key]:>14.6g}")
    notes = [(name, note) for name, check in report["checks"].items() for note in check.get("notes", [])]
    if notes:
        lines += ["", "Notes", ""]
        lines += [f"  {name}: {note}" for name, note in notes]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_started(run):
    marker = os.path.join(run, ".signoff")
    return utc(os.path.getmtime(marker)) if os.path.exists(marker) else "unknown"


# -----------------------------------------------------------------------------
# Notes on each view
# -----------------------------------------------------------------------------
def netlist_note(path):
    cells = scan = chains = spares = spare_registers = 0
    instance = re.compile(r"\s*([A-Za-z_]\w*)\s+(\S+)\s*\(\.")
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match:
                cells += 1
                register = match.group(1).startswith("SDF")
                if match.group(2).startswith("spare_"):
                    spares += 1
                    spare_registers += register
                else:
                    scan += register
            match = re.match(r"\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", line)
            if match:
                chains = abs(int(match.group(1)) - int(match.group(2))) + 1
    spare_text = (f", {spares} spare and tie cells with {spare_registers} spare flip-flops off the chains"
                  if spares else "")
    return (f"routed netlist, {cells} instances, {scan} scan flip-flops on {chains} chains{spare_text}; "
            "fillers, taps and decaps left out")


def abstract_note(path):
    macro = read_abstract(path)
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values())
    straps = {name: len(pin["shapes"]) for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    return (f"abstract, {macro['size'][0]} x {macro['size'][1]} um: {signals} signal pins, "
            + ", ".join(f"{name} on {count} M7 straps" for name, count in sorted(straps.items()))
            + f", obstructions on {' '.join(sorted(macro['obstructions']))}")


def liberty_note(work, corner):
    ports = [row[0] for row in read_table(os.path.join(work, f"memory_ports_{corner}.txt"))]
    where = ", ".join(ports) if ports else "no arc passes through an SRAM"
    return f"functional mode at {corner}; estimate where the SRAMs' typical-only views enter: {where}"


def sdc_note(work, figures, mode, corner, faults):
    parts = []
    for _, _, clock, _, early, late, mean in read_table(os.path.join(work, f"latency_{mode}_{corner}.tsv")):
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        part = f"{clock} {float(early):.1f}/{float(late):.1f} ps (mean {float(mean):.1f}"
        if key in figures:
            theirs = 1000.0 * figures[key]
            parts.append(f"{part}, sign-off {theirs:.1f})")
            if abs(float(mean) - theirs) > LATENCY_TOLERANCE:
                faults.append(f"{mode} {corner}: {clock} mean latency {mean} ps, sign-off's {theirs:.3f} ps")
        else:
            parts.append(f"{part}, none in sign-off)")
    readback = read_table(os.path.join(work, f"readback_{mode}_{corner}.tsv"))
    _, _, ports, setup, hold, credit_setup, credit_hold, count = readback[0]
    if int(count):
        faults.append(f"{mode} {corner}: the constraints did not read back alone")
    return (f"{mode} mode at {corner}, port delays from the clock ports with the reference registers' "
            f"early/late latency: {', '.join(parts)}; read back alone on {ports} ports, slacks within "
            f"{abs(float(setup)):.3f} ps (setup) and {abs(float(hold)):.3f} ps (hold) of the project constraints', "
            f"outputs lower by sign-off's CRPR credit of up to {float(credit_setup):.1f} ps (setup) "
            f"and {float(credit_hold):.1f} ps (hold)")


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode or status.returncode:
        raise HandoffError("git cannot tell the commit")
    entries = status.stdout.splitlines()
    untracked = sum(entry.startswith("??") for entry in entries)
    changed = len(entries) - untracked
    if not entries:
        return commit.stdout.strip(), "clean"
    return commit.stdout.strip(), f"dirty: {changed} tracked files changed, {untracked} untracked"


def write_manifest(args):
    report = read_report(args.run)
    figures = report.get("figures", {})
    top = args.top
    out = args.out
    summary = os.path.join(out, f"{top}_signoff.txt")
    write_summary(report, args.run, summary)

    faults = []
    views = [(f"{top}.gds", "GDS on M1 to M7, the file that sign-off read")]
    abstract = os.path.join(out, f"{top}.lef")
    views.append((f"{top}.lef", abstract_note(abstract) if os.path.isfile(abstract) else ""))
    netlist = os.path.join(out, f"{top}.v")
    views.append((f"{top}.v", netlist_note(netlist) if os.path.isfile(netlist) else ""))
    for corner in args.corners:
        views.append((f"{top}_{corner}.lib", liberty_note(args.work, corner)))
    spefs = [os.path.join(args.run, "parasitics", f"{corner}.spef") for corner in args.corners]
    alike = len({sha256(path) for path in spefs if os.path.isfile(path)}) == 1 and len(spefs) > 1
    for corner, path in zip(args.corners, spefs):
        views.append((f"{top}_{corner}.spef",
                      f"parasitics that sign-off extracted and timed at {corner}, copied from {path}"
                      + ("; one set of RC rules serves every corner, so the files are equal" if alike else "")))
    for mode in args.modes:
        for corner in args.corners:
            views.append((f"{top}_{mode}_{corner}.sdc", sdc_note(args.work, figures, mode, corner, faults)))
    views.append((f"{top}_signoff.txt", f"summary of the sign-off run, SIGNOFF {report['verdict']}"))

    rows = []
    for name, note in views:
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{name} is empty")
            continue
        rows.append((name, size, sha256(path), note))

    # The layout may have been rebuilt while the views were written
    faults += layout_faults(report, args.run, args.layout)
    gds = os.path.join(out, f"{top}.gds")
    source = next((path for path in args.layout if path.endswith(".gds")), None)
    if source is None:
        faults.append("no GDS among the layout files")
    elif os.path.isfile(gds) and report.get("inputs", {}).get(source) != sha256(gds):
        faults.append(f"{top}.gds is not the GDS that sign-off read")

    manifest = os.path.join(out, "manifest.txt")
    if os.path.exists(manifest):
        os.remove(manifest)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        raise HandoffError(f"{len(faults)} faults in the hand-off views, so no manifest is written")

    commit, tree = git_state()
    lines = [f"Hand-off views of {top}", ""]
    if args.release:
        lines.append(f"{'release':<16} {args.release}")
    lines.append(f"{'commit':<16} {commit} ({tree})")
    lines.append(f"{'sign-off run':<16} {args.run} ({os.path.realpath(args.run)})")
    lines.append(f"{'verdict':<16} SIGNOFF {report['verdict']}")
    lines.append(f"{'run started':<16} {run_started(args.run)}")
    lines.append(f"{'report written':<16} {utc(os.path.getmtime(os.path.join(args.run, 'report.json')))}")
    lines.append(f"{'written':<16} {utc(datetime.datetime.now().timestamp())}")
    lines += ["", f"{'file':<24} {'bytes':>12}  {'sha256':<64}  note"]
    for name, size, digest, note in rows:
        lines.append(f"{name:<24} {size:>12}  {digest}  {note}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"hand-off: {len(rows)} views in {out}, manifest.txt written")


def main():
    parser = argparse.ArgumentParser(description="Hand-off inputs and manifest.")
    parser.add_argument("step", choices=["inputs", "manifest"])
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--top", default="sru_top")
    parser.add_argument("--release", default="", help="release that the views belong to")
    parser.add_argument("--database", help="routed database")
    parser.add_argument("--layout", nargs="*", default=[], help="files that sign-off read and hashed")
    parser.add_argument("--out", help="hand-off folder")
    parser.add_argument("--work", help="folder of the sessions' own results")
    args = parser.parse_args()
    try:
        if args.step == "inputs":
            if not args.database:
                raise HandoffError("inputs needs --database")
            check_inputs(args)
        else:
            if not (args.out and args.work and args.layout):
                raise HandoffError("manifest needs --out, --work and --layout")
            write_manifest(args)
    except (HandoffError, CheckError, OSError, ValueError, IndexError) as error:
        print(f"hand-off: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
