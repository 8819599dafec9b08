#!/usr/bin/env python3
"""Raw tile rows and expected blended planes for the seam blender testbench.

The expected planes follow the seam rules of the specification (vertical seams
first, then horizontal seams over the vertically blended values).
"""
import argparse
import os
import random

# rows, stream, frame, stripe of each stripe in the run
STRIPES = [(40, 3, 5, 2), (32, 1, 14, 0)]


def blend_luma(a30, a31, b0, b1):
    return ((7 * a30 + b0 + 4) >> 3, (5 * a31 + 3 * b0 + 4) >> 3,
            (3 * a31 + 5 * b0 + 4) >> 3, (a31 + 7 * b1 + 4) >> 3)


def blend_chroma(a15, b0):
    return ((3 * a15 + b0 + 2) >> 2, (a15 + 3 * b0 + 2) >> 2)


def seams(plane, tile, luma):
    """Vertical seams over every row, then horizontal seams over every column."""
    height = len(plane)
    width = len(plane[0])
    out = [row[:] for row in plane]
    for y in range(height):
        row = plane[y]
        for x in range(tile, width, tile):
            if luma:
                out[y][x - 2:x + 2] = blend_luma(row[x - 2], row[x - 1], row[x], row[x + 1])
            else:
                out[y][x - 1:x + 1] = blend_chroma(row[x - 1], row[x])
    vert = [row[:] for row in out]
    for y in range(tile, height, tile):
        for x in range(width):
            if luma:
                values = blend_luma(vert[y - 2][x], vert[y - 1][x], vert[y][x], vert[y + 1][x])
                for k in range(4):
                    out[y - 2 + k][x] = values[k]
            else:
                values = blend_chroma(vert[y - 1][x], vert[y][x])
                out[y - 1][x] = values[0]
                out[y][x] = values[1]
    return out


def hex_pixels(pixels):
    return "".join("%02x" % p for p in reversed(pixels))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)

    config = ["%08x" % len(STRIPES)]
    for index, (rows, stream, frame, stripe) in enumerate(STRIPES):
        config += ["%08x" % value for value in (rows, stream, frame, stripe)]
        bands = (rows + 15) // 16
        luma = [[rng.randrange(256) for _ in range(960)] for _ in range(2 * rows)]
        chroma = [[[rng.randrange(256) for _ in range(480)] for _ in range(rows)] for _ in range(2)]

        # records: luma index (band * 30 + col) * 32 + y, chroma ((band * 30 + col) * 16 + y) * 2 + plane
        luma_lines = []
        chroma_lines = []
        for band in range(bands):
            for col in range(30):
                for y in range(32):
                    row = 32 * band + y
                    if row < 2 * rows:
                        luma_lines.append(hex_pixels(luma[row][32 * col:32 * col + 32]))
                    else:
                        luma_lines.append("0" * 64)
                for y in range(16):
                    row = 16 * band + y
                    for plane in range(2):
                        if row < rows:
                            chroma_lines.append(hex_pixels(chroma[plane][row][16 * col:16 * col + 16]))
                        else:
                            chroma_lines.append("0" * 32)
        write(os.path.join(args.outdir, "stripe%d_luma.hex" % index), luma_lines)
        write(os.path.join(args.outdir, "stripe%d_chroma.hex" % index), chroma_lines)

        expect_y = seams(luma, 32, True)
        expect_c = [seams(chroma[plane], 16, False) for plane in range(2)]
        write(os.path.join(args.outdir, "stripe%d_out_y.hex" % index),
              [hex_pixels(row[16 * w:16 * w + 16]) for row in expect_y for w in range(60)])
        for plane, name in enumerate(("cb", "cr")):
            write(os.path.join(args.outdir, "stripe%d_out_%s.hex" % (index, name)),
                  [hex_pixels(row[16 * w:16 * w + 16]) for row in expect_c[plane] for w in range(30)])
    write(os.path.join(args.outdir, "config.hex"), config)


if __name__ == "__main__":
    main()
