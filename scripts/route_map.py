#!/usr/bin/env python3
# =============================================================================
# route_map.py : map of global-route use from the router's guides
# =============================================================================
import argparse
import re
import struct
import sys
import zlib

import numpy

from def_reader import read_lef_sizes

LAYERS = {"M2": ("x", 0.036), "M3": ("y", 0.036), "M4": ("x", 0.048),
          "M5": ("y", 0.048), "M6": ("x", 0.064), "M7": ("y", 0.064)}
BLOCKED = {"M2", "M3", "M4"}


def fail(message):
    print(f"route_map: FAIL ({message})")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_outline(path):
    """Die size and macro boxes (um) from a DEF."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram_256x(?:64|128)) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        macros.append((master, int(x) / scale, int(y) / scale, orient))
    if not macros:
        fail(f"{path} places no memory")
    return scale, width, height, macros


def read_guides(path, scale):
    """Guide boxes (um) by layer."""
    boxes = []
    line_form = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\w+)$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line in "()" or re.fullmatch(r"\S+", line):
                continue
            found = line_form.match(line)
            if not found:
                fail(f"{path}:{number}: line does not parse: {line[:60]}")
            layer = found.group(5)
            if layer in LAYERS:
                boxes.append((layer, *(int(found.group(k)) / scale for k in range(1, 5))))
    if not boxes:
        fail(f"{path} holds no guide on M2 to M7")
    return boxes


# -----------------------------------------------------------------------------
# Use by bin
# -----------------------------------------------------------------------------
def use_map(boxes, width, height, macros, sizes, step):
    columns, rows = int(width / step) + 1, int(height / step) + 1
    demand = numpy.zeros((rows, columns))
    capacity = numpy.zeros((rows, columns))
    for layer, (direction, pitch) in LAYERS.items():
        capacity += step * step / pitch
    for master, x, y, orient in macros:
        w, h = sizes[master]
        x0, y0, x1, y1 = int(x / step), int(y / step), int((x + w) / step), int((y + h) / step)
        for layer in BLOCKED:
            capacity[y0:y1 + 1, x0:x1 + 1] -= step * step / LAYERS[layer][1]
    capacity = numpy.maximum(capacity, step * step / 0.064)
    for layer, x0, y0, x1, y1 in boxes:
        direction = LAYERS[layer][0]
        length = (x1 - x0) if direction == "x" else (y1 - y0)
        c0, c1 = int(x0 / step), min(int(max(x1 - 1e-6, x0) / step), columns - 1)
        r0, r1 = int(y0 / step), min(int(max(y1 - 1e-6, y0) / step), rows - 1)
        cells = (c1 - c0 + 1) * (r1 - r0 + 1)
        demand[r0:r1 + 1, c0:c1 + 1] += length / cells
    return demand / capacity


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
def write_png(path, use, scale_max, pixel):
    rows, columns = use.shape
    level = numpy.clip(use / scale_max, 0.0, 1.0)
    red = (255 * numpy.clip(2 * level, 0, 1)).astype(numpy.uint8)
    green = (255 * numpy.clip(2 - 2 * level, 0, 1)).astype(numpy.uint8)
    blue = numpy.full(use.shape, 40, numpy.uint8)
    image = numpy.stack([red, green, blue], axis=2)[::-1]
    image = image.repeat(pixel, axis=0).repeat(pixel, axis=1)
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the guides' use of M2 to M7 tracks by bin.")
    parser.add_argument("--guide", required=True, help="route guide file of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lefs", nargs="+", required=True, help="memory LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--bin", type=float, default=4.56, help="bin size in um")
    parser.add_argument("--scale", type=float, default=0.6, help="use drawn as full red")
    parser.add_argument("--pixel", type=int, default=8, help="pixels a bin")
    args = parser.parse_args()

    sizes = {name: size[:2] for name, size in read_lef_sizes(args.lefs).items()}
    if not {"fakeram_256x64", "fakeram_256x128"} <= set(sizes):
        fail("the LEF files hold no memory size")
    scale, width, height, macros = read_outline(args.def_file)
    boxes = read_guides(args.guide, scale)
    use = use_map(boxes, width, height, macros, sizes, args.bin)
    write_png(args.out, use, args.scale, args.pixel)

    print(f"route_map: {len(boxes)} guide boxes on M2 to M7, bins of {args.bin} um")
    print(f"route_map: mean use {100 * use.mean():.1f}%, bins above 40% {int((use > 0.4).sum())}, "
          f"above 50% {int((use > 0.5).sum())}")
    for row, column in numpy.argwhere(use >= numpy.sort(use, axis=None)[-5])[:5]:
        print(f"route_map: bin at x {column * args.bin:.1f}, y {row * args.bin:.1f} um: "
              f"{100 * use[row, column]:.1f}%")
    print(f"route_map: wrote {args.out}")


if __name__ == "__main__":
    main()
