#!/usr/bin/env python3
# =============================================================================
# make_platform.py : seven-layer ASAP7 set-up derived from the kit
# =============================================================================
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Layers that the seven-layer stack drops. V9 and Pad stand on M9, so they
# cannot remain once M9 is gone; every other layer, rule and value is kept.
DROPPED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
GDS_DROPPED = {"75", "80", "85", "90", "95"}
TOP_LAYER = "M7"
BOTTOM_LAYER = "M2"
BOTTOM_CLOCK_LAYER = "M4"

# Global-route capacity kept free on each layer
ADJUSTMENTS = {"M2": 0.45, "M3": 0.30, "M4": 0.25, "M5": 0.20, "M6": 0.20, "M7": 0.15}

CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]


def fail(message):
    sys.stderr.write(f"make_platform: {message}\n")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------
def block_layers(lines):
    """Names of the layers that a VIA or VIARULE block draws on."""
    return {match.group(1) for line in lines
            for match in [re.match(r"\s*LAYER\s+(\S+)\s*;", line)] if match}


def filter_tech_lef(text):
    out = []
    dropped = {"LAYER": [], "VIA": [], "VIARULE": []}
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        start = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not start:
            out.append(line)
            index += 1
            continue
        kind, name = start.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        block = lines[index:end + 1]
        if kind == "LAYER":
            drop = name in DROPPED
        else:
            drop = bool(block_layers(block) & set(DROPPED))
        if drop:
            dropped[kind].append(name)
        else:
            out.extend(block)
        index = end + 1
    missing = set(DROPPED) - set(dropped["LAYER"])
    if missing:
        fail(f"the kit's technology LEF lacks {sorted(missing)}")
    return "".join(out), dropped


def routing_layers(text):
    names = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
        names.append(match.group(1))
    return names


# -----------------------------------------------------------------------------
# Tool set-up scripts
# -----------------------------------------------------------------------------
def filter_tcl(text, pattern):
    kept = [line for line in text.splitlines(keepends=True)
            if not re.search(pattern, line)]
    return "".join(kept)


def fastroute_tcl():
    lines = [
        "# " + "=" * 77 + "\n",
        "# fastroute.tcl : routing layers of the seven-layer stack\n",
        "# " + "=" * 77 + "\n",
        f"set_routing_layers -signal {BOTTOM_LAYER}-{TOP_LAYER}\n",
        f"set_routing_layers -clock {BOTTOM_CLOCK_LAYER}-{TOP_LAYER}\n",
        "\n",
    ]
    width = max(len(name) for name in ADJUSTMENTS)
    for name, value in ADJUSTMENTS.items():
        lines.append(f"set_global_routing_layer_adjustment {name:<{width}} {value:.2f}\n")
    return "".join(lines)


# -----------------------------------------------------------------------------
# KLayout technology
# -----------------------------------------------------------------------------
def filter_layer_map(text):
    entries = re.findall(r"'([^']*)'", text)
    kept = [entry for entry in entries
            if entry.split(":")[1].strip().split("/")[0] not in GDS_DROPPED]
    return "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"


def filter_lyt(text, lef_files, lyp_name):
    root = ElementTree.fromstring(text)
    root.find("name").text = "ASAP7 M1-M7"
    root.find("base-path").text = "."
    root.find("layer-properties_file").text = lyp_name
    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    layer_map.text = filter_layer_map(layer_map.text)
    for old in lefdef.findall("lef-files"):
        lefdef.remove(old)
    for path in lef_files:
        element = ElementTree.SubElement(lefdef, "lef-files")
        element.text = path
    connectivity = root.find("connectivity")
    for connection in list(connectivity.findall("connection")):
        if set(connection.text.split(",")) & set(DROPPED):
            connectivity.remove(connection)
    for symbol in list(connectivity.findall("symbols")):
        if symbol.text.split("=")[0] in DROPPED:
            connectivity.remove(symbol)
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


def filter_lyp(text):
    root = ElementTree.fromstring(text)
    for entry in list(root.findall("properties")):
        source = entry.findtext("source") or ""
        if source.split("/")[0] in GDS_DROPPED:
            root.remove(entry)
    return '<?xml version="1.0" encoding="utf-8"?>\n' + ElementTree.tostring(root, encoding="unicode") + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = args.kit
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    def read(*parts):
        path = os.path.join(kit, *parts)
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            return handle.read()

    def write(name, text):
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)

    tech, dropped = filter_tech_lef(read("lef", "asap7_tech_1x_201209.lef"))
    layers = routing_layers(tech)
    if layers[-1] != TOP_LAYER:
        fail(f"top routing layer is {layers[-1]}, not {TOP_LAYER}")
    write("asap7_tech_7m.lef", tech)

    rc = filter_tcl(read("setRC.tcl"), r"-(layer|via)\s+(" + "|".join(DROPPED) + r")\b")
    write("setRC.tcl", rc)
    tracks = filter_tcl(read("openRoad", "make_tracks.tcl"), r"make_tracks\s+(" + "|".join(DROPPED) + r")\b")
    write("make_tracks.tcl", tracks)
    write("fastroute.tcl", fastroute_tcl())

    lef_files = [os.path.join(out, "asap7_tech_7m.lef")]
    lef_files += [os.path.join(kit, "lef", name) for name in CELL_LEFS]
    write("asap7_7m.lyt", filter_lyt(read("KLayout", "asap7.lyt"), lef_files, "asap7_7m.lyp"))
    write("asap7_7m.lyp", filter_lyp(read("KLayout", "asap7.lyp")))

    for path in lef_files[1:]:
        with open(path) as handle:
            used = set(re.findall(r"LAYER\s+(\S+)\s*;", handle.read()))
        if used & set(DROPPED):
            fail(f"{os.path.basename(path)} draws on {sorted(used & set(DROPPED))}")

    with open(os.path.join(out, "layers.txt"), "w") as handle:
        handle.write("routing " + " ".join(layers) + "\n")
        for kind, names in dropped.items():
            handle.write(f"dropped_{kind.lower()} " + " ".join(names) + "\n")
    print(f"make_platform: {len(layers)} routing layers, top {layers[-1]}; "
          f"dropped layers {' '.join(dropped['LAYER'])}, vias {' '.join(dropped['VIA'])}, "
          f"via rules {' '.join(dropped['VIARULE'])}")


if __name__ == "__main__":
    main()
