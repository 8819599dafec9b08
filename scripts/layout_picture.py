#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : picture of the placed block, cells by unit
# =============================================================================
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

import numpy
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import LayoutError, read_def, read_lef_sizes, section  # noqa: E402

# -----------------------------------------------------------------------------
# Units, colours and labels
# -----------------------------------------------------------------------------
# Top-level instance of each unit, with its legend entry and colour
UNITS = [
    ("input",  "ISP in, line buffer",  0xE69F00, ["u_isp_rx", "u_line_buffer"]),
    ("lane 0", "lane 0",               0x0072B2, ["g_lane[0]"]),
    ("lane 1", "lane 1",               0x56B4E9, ["g_lane[1]"]),
    ("lane 2", "lane 2",               0x3F3F9F, ["g_lane[2]"]),
    ("seam",   "seam blender",         0x009E73, ["u_seam_blender"]),
    ("packer", "packer",               0xD55E00, ["u_packer"]),
    ("map",    "tile map, scheduler",  0xCC79A7, ["u_npu_rx", "u_map_fifo", "u_tile_map", "u_tile_scheduler"]),
    ("csr",    "CSR",                  0x8C7A00, ["u_csr", "u_csr_core"]),
    ("clock",  "clock tree, resets",   0x707070, ["u_core_rst", "u_core_rst_cfg", "u_core_rst_npu",
                                                  "u_cfg_rst", "u_npu_rst", "u_npu_rst_core"]),
]
UNASSIGNED_COLOUR = 0xC8C8C8
CLOCK_CELL = re.compile(r"clkbuf_|clkload|memory_clock_buffer|cfg_clk_delay")

# Macro labels by instance name
MACRO_LABELS = [
    (r"u_line_buffer\.g_luma",    "luma",          "input"),
    (r"u_line_buffer\.g_chroma",  "chroma",        "input"),
    (r"u_seam_blender\.g_strip",  "seam",          "seam"),
    (r"u_tile_map\.g_bank",       "tile map",      "map"),
    (r"g_lane\[(\d+)\]\.",        "coef lane {}",  "lane {}"),
]

# Port groups drawn beside the die edge
PORT_GROUPS = [
    ("isp_",     "ISP"),
    ("npu_map_", "NPU"),
    ("out_",     "out"),
    ("axil_",    "AXI4-Lite"),
    ("scan_",    "scan"),
]

SKIPPED_MASTERS = re.compile(r"FILLER|TAPCELL|DECAP")
SCAN_AND_CLOCK_PINS = {"SI", "SE", "CLK", "clk"}
PROPAGATION_FANOUT = 32

DENSITY_LEVELS = [0.10, 0.45, 0.70]
DENSITY_TINTS = [0.30, 0.60, 1.00]


def tint(colour, share):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    mix = [round(255 - share * (255 - value)) for value in (red, green, blue)]
    return (mix[0] << 16) | (mix[1] << 8) | mix[2]


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF and LEF
# -----------------------------------------------------------------------------
def read_lef_outputs(paths):
    """Output pins and clock pins of each macro of the cell LEF files."""
    outputs, clocked = {}, set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", body, re.M)
            outputs[name] = {pin for pin, direction in pins if direction == "OUTPUT"}
            if any(pin in ("CLK", "clk") for pin, direction in pins):
                clocked.add(name)
    return outputs, clocked


def read_connections(text, cell_index):
    """Cells and pins of each net, keyed by the cell's index."""
    nets = {}
    body = section(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", body, re.M):
        pins = []
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if cell == "PIN":
                pins.append((-1, pin))
            elif cell in cell_index:
                pins.append((cell_index[cell], pin))
        nets[plain(match.group(1))] = pins
    return nets


# -----------------------------------------------------------------------------
# Unit of every cell
# -----------------------------------------------------------------------------
# Synthesis flattened the block, so only registers and macros keep their
# hierarchical names. Every other cell takes the unit that most of its
# neighbours on functional nets have, spreading out from those named cells.
def assign_units(cells, nets):
    unit_of_top = {}
    for index, (unit, legend, colour, tops) in enumerate(UNITS):
        for top in tops:
            unit_of_top[top] = index
    clock_unit = [unit[0] for unit in UNITS].index("clock")

    labels = [None] * len(cells)
    for index, cell in enumerate(cells):
        top = cell["name"].split(".")[0]
        if top in unit_of_top:
            labels[index] = unit_of_top[top]
        elif CLOCK_CELL.match(cell["name"]):
            labels[index] = clock_unit
    seeded = len(labels) - labels.count(None)

    neighbours = [[] for _ in cells]
    for pins in nets.values():
        members = [cell for cell, pin in pins if cell >= 0 and pin not in SCAN_AND_CLOCK_PINS]
        if len(members) < 2 or len(members) > PROPAGATION_FANOUT:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)

    frontier = {other for index, label in enumerate(labels) if label is not None
                for other in neighbours[index] if labels[other] is None}
    while frontier:
        updates = {}
        for index in frontier:
            votes = Counter(labels[other] for other in neighbours[index] if labels[other] is not None)
            if votes:
                updates[index] = votes.most_common(1)[0][0]
        for index, label in updates.items():
            labels[index] = label
        frontier = {other for index in updates for other in neighbours[index] if labels[other] is None}
    return labels, seeded


# -----------------------------------------------------------------------------
# Fan-out cone of a net
# -----------------------------------------------------------------------------
def trace_cone(net, nets, cells, outputs, clocked, depth):
    """Cells within depth stages of a net, stopping at clocked cells, the
    driver-to-sink hops between them (a driver of -1 is the port) and whether
    the depth cut the cone short."""
    driven = {}
    for name, pins in nets.items():
        for cell, pin in pins:
            if cell >= 0 and pin in outputs.get(cells[cell]["master"], ()):
                driven.setdefault(cell, []).append(name)
    if net not in nets:
        raise LayoutError(f"no net {net}")

    cone, hops, current = set(), [], [(-1, net)]
    for _ in range(depth):
        following = []
        for driver, name in current:
            for cell, pin in nets[name]:
                if cell < 0 or cell in cone or cells[cell]["master"] in clocked:
                    continue
                if pin in outputs.get(cells[cell]["master"], ()):
                    continue
                cone.add(cell)
                hops.append((driver, cell))
                following.extend((cell, output) for output in driven.get(cell, []))
        current = following
    cut = any(cell not in cone for driver, name in current for cell, pin in nets[name] if cell >= 0
              and cells[cell]["master"] not in clocked and pin not in outputs.get(cells[cell]["master"], ()))
    return cone, hops, cut


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
class Picture:
    def __init__(self, width, height):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.width = width
        self.height = height
        self.layers = []

    def layer(self, fill, frame, hollow=False, line=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame, hollow, line))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, layer, string, x, y, size, vertical=False, halign=1, valign=1):
        text = db.DText(string, db.DTrans(1 if vertical else 0, False, x, y))
        text.size = size
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, view_box):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("text-font", "2"), ("apply-text-trans", "true"),
                           ("text-point-mode", "false"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, hollow, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, view_box, False)
        if not os.path.exists(path) or not os.path.getsize(path):
            raise LayoutError(f"no picture written to {path}")


# Advance of the sans-serif font's characters, in text heights
NARROW = {"i": 0.43, "j": 0.43, "l": 0.43, "I": 0.43, "t": 0.53, ",": 0.53, ".": 0.53, "f": 0.67, "r": 0.67,
          "(": 0.67, ")": 0.67, " ": 0.77, "v": 0.77, "y": 0.77, "s": 0.81, "w": 1.15, "-": 1.24, "m": 1.48}


def text_width(string, size):
    return size * sum(NARROW.get(character, 0.96) for character in string)


def draw_legend(picture, layer_text, entries, x0, y0, x1, rows, pixel):
    """Swatches and labels in centred rows from (x0, y0) down, filled in turn
    where an even split does not fit."""
    size = 9 * pixel
    swatch = 9 * pixel
    gap = 16 * pixel
    widths = [swatch + 5 * pixel + text_width(label, size) for label, drawer in entries]
    per_row = -(-len(entries) // rows)
    chunks = [list(range(start, min(len(entries), start + per_row))) for start in range(0, len(entries), per_row)]
    if max(row_width(chunk, widths, gap) for chunk in chunks) > x1 - x0:
        chunks = [[]]
        for index in range(len(entries)):
            if chunks[-1] and row_width(chunks[-1] + [index], widths, gap) > x1 - x0:
                chunks.append([])
            chunks[-1].append(index)
    totals = [row_width(chunk, widths, gap) for chunk in chunks]
    for row, (chunk, total) in enumerate(zip(chunks, totals)):
        x = x0 + max(0.0, (x1 - x0 - total) / 2)
        y = y0 - row * 15 * pixel
        for index in chunk:
            label, drawer = entries[index]
            drawer(x, y - swatch, x + swatch, y)
            picture.text(layer_text, label, x + swatch + 5 * pixel, y - swatch / 2, size, halign=0, valign=1)
            x += widths[index] + gap


def row_width(chunk, widths, gap):
    return sum(widths[index] for index in chunk) + gap * (len(chunk) - 1)


def macro_label(name):
    for pattern, label, unit in MACRO_LABELS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()), unit.format(*match.groups())
    return "", None


def unit_colours():
    return {index: unit[2] for index, unit in enumerate(UNITS)}


def draw_macros(picture, macros, pixel, unit_index, layer_frame, layer_text, fills, area):
    """Macros with their labels centred on the part inside the area."""
    for macro in macros:
        label, unit = macro_label(macro["name"])
        x1, y1, x2, y2 = macro["box"]
        picture.box(fills.get(unit_index.get(unit), fills[None]), x1, y1, x2, y2)
        picture.box(layer_frame, x1, y1, x2, y2)
        seen = db.DBox(x1, y1, x2, y2) & area
        if label and not seen.empty():
            vertical = seen.height() > seen.width()
            if text_width(label, 9 * pixel) < max(seen.width(), seen.height()) - 4 * pixel:
                picture.text(layer_text, label, seen.center().x, seen.center().y, 9 * pixel, vertical=vertical)


def macro_fills(picture):
    fills = {index: picture.layer(tint(unit[2], 0.22), tint(unit[2], 0.22)) for index, unit in enumerate(UNITS)}
    fills[None] = picture.layer(0xF0F0F0, 0xF0F0F0)
    return fills


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------
def draw_block(args, die, cells, labels, macros, pins, marked=()):
    picture = Picture(args.width, args.height)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Scale with room for port labels and two legend rows
    side, top, bottom = 38, 20, 60
    pixel = max(die_width / (args.width - 2 * side), die_height / (args.height - top - bottom))
    left = die[0] - (args.width * pixel - die_width) / 2
    upper = die[3] + top * pixel
    view_box = db.DBox(left, upper - args.height * pixel, left + args.width * pixel, upper)

    layer_die = picture.layer(0xFFFFFF, 0xFFFFFF)
    picture.box(layer_die, *die)

    # Cell density by unit
    bin_size = args.bin if args.bin else 4 * pixel
    columns = int(die_width / bin_size) + 1
    rows = int(die_height / bin_size) + 1
    area = numpy.zeros((len(UNITS) + 1, columns, rows))
    for cell, label in zip(cells, labels):
        column = int((cell["x"] + cell["w"] / 2 - die[0]) / bin_size)
        row = int((cell["y"] + cell["h"] / 2 - die[1]) / bin_size)
        area[len(UNITS) if label is None else label, column, row] += cell["w"] * cell["h"]
    # Three-by-three neighbourhood of each bin, so that single bins do not speckle
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    smooth = sum(padded[:, i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9
    own = area.sum(axis=0) / bin_size ** 2
    density = smooth.sum(axis=0) / bin_size ** 2
    dominant = smooth.argmax(axis=0)

    colours = unit_colours()
    colours[len(UNITS)] = UNASSIGNED_COLOUR
    shade_layers = {}
    for unit, colour in colours.items():
        for level, share in enumerate(DENSITY_TINTS):
            shade = tint(colour, share)
            shade_layers[unit, level] = picture.layer(shade, shade)
    regions = {}
    for column in range(columns):
        for row in range(rows):
            level = numpy.searchsorted(DENSITY_LEVELS, density[column, row], side="right") - 1
            if own[column, row] < DENSITY_LEVELS[0] or level < 0:
                continue
            x = die[0] + column * bin_size
            y = die[1] + row * bin_size
            box = db.Box(round(x * 1000), round(y * 1000),
                         round(min(x + bin_size, die[2]) * 1000), round(min(y + bin_size, die[3]) * 1000))
            regions.setdefault(shade_layers[dominant[column, row], level], db.Region()).insert(box)
    for layer, region in regions.items():
        picture.top.shapes(layer).insert(region.merged())

    # Macros
    unit_index = {unit[0]: index for index, unit in enumerate(UNITS)}
    fills = macro_fills(picture)
    layer_frame = picture.layer(0x303030, 0x303030, hollow=True, line=1)
    layer_text = picture.layer(0x000000, 0x000000)
    draw_macros(picture, macros, pixel, unit_index, layer_frame, layer_text, fills, db.DBox(*die))

    # Marked cells, such as the spare clusters, over the units
    layer_marked_cells = picture.layer(0x8B1A1A, 0x8B1A1A)
    for index in marked:
        cell = cells[index]
        x, y = cell["x"] + cell["w"] / 2, cell["y"] + cell["h"] / 2
        least = args.mark_pixels * pixel / 2
        half_width, half_height = max(cell["w"] / 2, pixel, least), max(cell["h"] / 2, pixel / 2, least)
        picture.box(layer_marked_cells, x - half_width, y - half_height, x + half_width, y + half_height)

    picture.box(layer_frame, *die)

    # Ports and their groups
    layer_port = picture.layer(0x202020, 0x202020)
    tick = 3 * pixel
    spans = {}
    for name, x, y in pins:
        side_name = nearest_side(die, x, y)
        if side_name == "west":
            picture.box(layer_port, die[0] - tick, y - pixel / 2, die[0], y + pixel / 2)
        elif side_name == "east":
            picture.box(layer_port, die[2], y - pixel / 2, die[2] + tick, y + pixel / 2)
        elif side_name == "north":
            picture.box(layer_port, x - pixel / 2, die[3], x + pixel / 2, die[3] + tick)
        else:
            picture.box(layer_port, x - pixel / 2, die[1] - tick, x + pixel / 2, die[1])
        for prefix, label in PORT_GROUPS:
            if name.startswith(prefix):
                spans.setdefault(label, (side_name, []))[1].append(x if side_name in ("north", "south") else y)
    size = 9 * pixel
    for label, (side_name, points) in spans.items():
        middle = (min(points) + max(points)) / 2
        offset = tick + 8 * pixel
        if side_name in ("west", "east"):
            x = die[0] - side / 2 * pixel if side_name == "west" else die[2] + side / 2 * pixel
            picture.text(layer_text, label, x, middle + 7 * pixel, size)
            arrow(picture, layer_port, x, middle - 7 * pixel, pixel)
        elif side_name == "north":
            picture.text(layer_text, label, middle, die[3] + offset, size)
        else:
            picture.text(layer_text, label, middle, die[1] - offset, size)

    # Legend
    entries = []
    drawn = dominant[own >= DENSITY_LEVELS[0]]
    for index, unit in enumerate(UNITS):
        if (drawn == index).any():
            layer = shade_layers[index, len(DENSITY_TINTS) - 1]
            entries.append((unit[1], lambda x1, y1, x2, y2, layer=layer: picture.box(layer, x1, y1, x2, y2)))

    def density_swatch(x1, y1, x2, y2):
        step = (x2 - x1) / len(DENSITY_TINTS)
        for level in range(len(DENSITY_TINTS)):
            picture.box(shade_layers[len(UNITS), level], x1 + level * step, y1, x1 + (level + 1) * step, y2)
        picture.box(layer_frame, x1, y1, x2, y2)
    if marked:
        entries.append((f"{args.mark_label or ' '.join(args.mark)} ({len(marked)})",
                        lambda x1, y1, x2, y2: picture.box(layer_marked_cells, x1, y1, x2, y2)))
    entries.append(("cell density, low to high", density_swatch))
    legend_top = die[1] - 26 * pixel
    draw_legend(picture, layer_text, entries, view_box.left + 6 * pixel, legend_top, view_box.right - 6 * pixel, 2, pixel)

    picture.save(args.out, view_box)


def nearest_side(die, x, y):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def arrow(picture, layer, x, y, pixel):
    """Arrow pointing east, centred on (x, y)."""
    length, half, shaft = 16 * pixel, 4 * pixel, 1 * pixel
    head = x + length / 2 - 7 * pixel
    picture.polygon(layer, [(x - length / 2, y - shaft), (head, y - shaft), (head, y - half),
                            (x + length / 2, y), (head, y + half), (head, y + shaft), (x - length / 2, y + shaft)])


# -----------------------------------------------------------------------------
# Close-up of a window
# -----------------------------------------------------------------------------
def draw_window(args, die, cells, macros, pins, highlighted, cone, hops, cut):
    picture = Picture(args.width, args.height)
    x1, y1, x2, y2 = args.window
    bottom = 56
    pixel = max((x2 - x1) / (args.width - 12), (y2 - y1) / (args.height - 12 - bottom))
    width, height = args.width * pixel, (args.height - bottom) * pixel

    # Widen the window to the picture and keep it on the die where it fits
    margin = 24 * pixel
    left = shift_inside((x1 + x2 - width) / 2, width, die[0] - margin, die[2] + margin)
    lower = shift_inside((y1 + y2 - height) / 2, height, die[1] - margin, die[3] + margin)
    area = db.DBox(left, lower, left + width, lower + height)
    view_box = db.DBox(left, lower - bottom * pixel, left + width, lower + height)

    layer_core = picture.layer(0xF4F4F4, 0xF4F4F4)
    picture.box(layer_core, max(die[0], area.left), max(die[1], area.bottom), min(die[2], area.right), min(die[3], area.top))
    layer_other = picture.layer(0xDCDCDC, 0xDCDCDC)
    for index, cell in enumerate(cells):
        box = db.DBox(cell["x"], cell["y"], cell["x"] + cell["w"], cell["y"] + cell["h"])
        if box.overlaps(area) and index not in highlighted and index not in cone:
            picture.box(layer_other, box.left, box.bottom, box.right, box.top)

    unit_index = {unit[0]: index for index, unit in enumerate(UNITS)}
    fills = macro_fills(picture)
    layer_frame = picture.layer(0x303030, 0x303030, hollow=True, line=1)
    layer_text = picture.layer(0x000000, 0x000000)
    draw_macros(picture, [macro for macro in macros if db.DBox(*macro["box"]).overlaps(area)],
                pixel, unit_index, layer_frame, layer_text, fills, area)
    picture.box(layer_frame, *die)

    # Hops of the traced cone, then the marked cells at three pixels or more
    port = {name: (x, y) for name, x, y in pins}
    layer_hop = picture.layer(0x0072B2, 0x0072B2, line=1)
    for driver, sink in hops:
        start = port.get(args.trace) if driver < 0 else centre(cells[driver])
        if start:
            picture.top.shapes(layer_hop).insert(db.DPath([db.DPoint(*start), db.DPoint(*centre(cells[sink]))], 0))
    layer_marked = picture.layer(0xD55E00, 0x702000)
    layer_cone = picture.layer(0x0072B2, 0x003050)
    least = 3 * pixel
    for indices, layer in ((cone, layer_cone), (highlighted, layer_marked)):
        for index in indices:
            x, y = centre(cells[index])
            half_width = max(cells[index]["w"], least) / 2
            half_height = max(cells[index]["h"], least) / 2
            picture.box(layer, x - half_width, y - half_height, x + half_width, y + half_height)

    # Ports in the window, the traced one named
    layer_port = picture.layer(0x202020, 0x202020)
    layer_name = picture.layer(0x000000, 0x000000)
    for name, x, y in pins:
        if not area.contains(db.DPoint(x, y)):
            continue
        picture.box(layer_port, x - 1.5 * pixel, y - 1.5 * pixel, x + 1.5 * pixel, y + 1.5 * pixel)
        if name == args.trace:
            picture.box(layer_port, x, y - 0.5 * pixel, x + 6 * pixel, y + 0.5 * pixel)
            picture.text(layer_name, name, x + 8 * pixel, y, 9 * pixel, vertical=True, valign=0)

    # Scale bar
    scale = scale_length(40 * pixel)
    bar_x, bar_y = area.left + 8 * pixel, area.bottom + 8 * pixel
    picture.box(layer_port, bar_x, bar_y, bar_x + scale, bar_y + 2 * pixel)
    picture.text(layer_text, f"{scale:g} um", bar_x + scale + 5 * pixel, bar_y + pixel, 10 * pixel, halign=0)

    # Legend
    entries = []
    if highlighted:
        entries.append((" ".join(args.highlight) + f" ({len(highlighted)})",
                        lambda a, b, c, d: picture.box(layer_marked, a, b, c, d)))
    if cone:
        stages = f", first {args.trace_depth} stages" if cut else ""
        entries.append((f"{args.trace} fan-out{stages} ({len(cone)})",
                        lambda a, b, c, d: picture.box(layer_cone, a, b, c, d)))
    entries.append(("other cells", lambda a, b, c, d: picture.box(layer_other, a, b, c, d)))
    entries.append(("macros", lambda a, b, c, d: (picture.box(fills[None], a, b, c, d), picture.box(layer_frame, a, b, c, d))))
    draw_legend(picture, layer_text, entries, view_box.left + 6 * pixel, area.bottom - 12 * pixel,
                view_box.right - 6 * pixel, 1, pixel)

    picture.save(args.out, view_box)


def shift_inside(start, length, low, high):
    if length >= high - low:
        return (low + high - length) / 2
    return min(max(start, low), high - length)


def centre(cell):
    return cell["x"] + cell["w"] / 2, cell["y"] + cell["h"] / 2


def scale_length(longest):
    for length in (100, 50, 20, 10, 5, 2, 1, 0.5):
        if length <= longest:
            return length
    return 0.2


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draws the placed block from its DEF, cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=420)
    parser.add_argument("--bin", type=float, default=0.0, help="density bin in um (four pixels if 0)")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this region (um), every cell in it")
    parser.add_argument("--highlight", nargs="*", default=[], help="instance name patterns to mark")
    parser.add_argument("--mark", nargs="*", default=[],
                        help="instance name patterns drawn over the whole block")
    parser.add_argument("--mark-pixels", type=float, default=0.0, help="least size of a marked cell in pixels")
    parser.add_argument("--mark-label", help="legend text of the marked cells")
    parser.add_argument("--trace", help="net whose fan-out cone is marked")
    parser.add_argument("--trace-depth", type=int, default=20, help="stages of the cone at most")
    args = parser.parse_args()
    if (args.highlight or args.trace) and not args.window:
        parser.error("--highlight and --trace need --window")

    try:
        layout = read_def(args.def_file)
    except (OSError, LayoutError) as error:
        raise SystemExit(f"layout_picture: {error}")
    sizes = read_lef_sizes(args.lefs)
    outputs, clocked = read_lef_outputs(args.lefs)

    # Standard cells and macros
    cells, macros, cell_index = [], [], {}
    for name, master, status, x, y, orient in layout["components"]:
        if SKIPPED_MASTERS.search(master):
            continue
        if master not in sizes:
            raise SystemExit(f"layout_picture: no LEF size for {master}")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "BLOCK":
            macros.append({"name": plain(name), "box": (x, y, x + width, y + height)})
            continue
        cell_index[name] = len(cells)
        cells.append({"name": plain(name), "master": master, "x": x, "y": y, "w": width, "h": height})
    if not cells or not macros:
        raise SystemExit("layout_picture: no placed cells or macros")

    nets = read_connections(layout["text"], cell_index)

    # Close-up with marked cells
    if args.window:
        highlighted = {index for index, cell in enumerate(cells)
                       if any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in args.highlight)}
        if args.highlight and not highlighted:
            raise SystemExit(f"layout_picture: no cell matches {' '.join(args.highlight)}")
        cone, hops, cut = set(), [], False
        if args.trace:
            try:
                cone, hops, cut = trace_cone(args.trace, nets, cells, outputs, clocked, args.trace_depth)
            except LayoutError as error:
                raise SystemExit(f"layout_picture: {error}")
            cone -= highlighted
        print(f"layout_picture: {len(highlighted)} cells marked, {len(cone)} more in the cone of {args.trace}"
              f"{' (cut at the depth)' if cut else ''}")
        draw_window(args, layout["die"], cells, macros, layout["pins"], highlighted, cone, hops, cut)

    # Whole block by unit
    else:
        labels, named = assign_units(cells, nets)
        unassigned = labels.count(None)
        print(f"layout_picture: {len(cells)} cells, {named} by name, {len(cells) - named - unassigned} "
              f"by neighbours, {unassigned} without a unit; {len(macros)} macros")
        marked = [index for index, cell in enumerate(cells)
                  if any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in args.mark)]
        if args.mark and not marked:
            raise SystemExit(f"layout_picture: no cell matches {' '.join(args.mark)}")
        draw_block(args, layout["die"], cells, labels, macros, layout["pins"], marked)
    print(f"layout_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
