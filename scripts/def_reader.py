# =============================================================================
# def_reader.py : the parts of a DEF and LEF that the layout checks read
# =============================================================================
import re


class LayoutError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        raise LayoutError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if units is None or die is None:
        raise LayoutError(f"{path} has no units or die area")
    scale = 1.0 / int(units.group(1))
    layout = {
        "die": [int(value) * scale for value in die.groups()],
        "text": text,
        "scale": scale,
    }

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise LayoutError(f"{path} has no rows")
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        xs += [int(x), int(x) + int(count_x) * int(step_x)]
        ys += [int(y), int(y) + int(count_y) * max(int(step_y), 1)]
    layout["rows"] = [(int(x) * scale, int(y) * scale) for x, y, *rest in rows]
    layout["core"] = [min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale]

    # Tracks by layer: (direction X or Y, start, count, step)
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault(layer, []).append((axis, int(start) * scale, int(count), int(step) * scale))
    layout["tracks"] = tracks

    # Components: name, master, status, x, y, orientation
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS"), re.M):
        components.append((name, master, status, int(x) * scale, int(y) * scale, orient))
    layout["components"] = components

    # Pins: name, layer, placed point
    pins = []
    for block in section(text, "PINS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        if name and place:
            pins.append((name.group(1), int(place.group(1)) * scale, int(place.group(2)) * scale))
    layout["pins"] = pins
    return layout


def special_wires(layout):
    """(net, layer, width, x1, y1, x2, y2) of every special wire segment."""
    scale = layout["scale"]
    wires = []
    net = None
    for line in section(layout["text"], "SPECIALNETS").splitlines():
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+\w+(?:\s+\w+)?)*\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", line)
        if not found or net is None:
            continue
        layer, width, x1, y1, x2, y2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        wires.append((net, layer, int(width) * scale, int(x1) * scale, int(y1) * scale,
                      int(x2) * scale, int(y2) * scale))
    return wires


def read_lef_layers(path):
    """Direction and spacing of each routing layer."""
    with open(path) as stream:
        text = stream.read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        layers[name] = {
            "direction": direction.group(1) if direction else "",
            "spacing": float(spacing.group(1)) if spacing else 0.0,
        }
    return layers


def read_lef_sizes(paths):
    """Width, height and class of each macro of the cell LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes
