#!/usr/bin/env python3
# ==============================================================================
# lane_vectors.py       Stimulus and expected raw tiles for the lane bench
# ==============================================================================
"""Writes the hex files that tests/unit/lane_tb.sv reads.

A stripe of 40 rows (two full bands and one 8-row band) is filled with a
textured image, every tile gets a random ROI flag and class, and the raw tile
outputs (before seam blending) come from the reference model.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import sru_model as model  # noqa: E402

ROWS = 40
WIDTH = model.STRIPE_WIDTH
TILES = 30


def textured_plane(rng, height, width):
    """Smooth ramps, edges and noise of several strengths side by side."""
    y, x = np.mgrid[0:height, 0:width]
    plane = 128 + 60 * np.sin(x / 7.0) * np.cos(y / 5.0) + 0.2 * (x - width / 2)
    plane += np.where((x // 24 + y // 6) % 2 == 0, 40, -40) * ((x // 48) % 3 == 1)
    amplitude = rng.choice([0, 3, 20, 90], size=(height, width // 16)).repeat(16, 1)
    plane += rng.normal(0, 1, size=(height, width)) * amplitude
    plane[:, rng.integers(0, width, 8)] = 255
    plane[rng.integers(0, height, 2), :] = 0
    return np.clip(np.rint(plane), 0, 255).astype(np.int64)


def tap_word(taps):
    return model.pack_taps([int(t) for t in taps])


def polyphase_taps(rng, extreme):
    """Two phases of four signed taps: near unity gain, or rail values."""
    if extreme:
        return ([-128, 127, 100, -99], [127, -128, -1, 64])
    phases = []
    for _ in range(2):
        taps = rng.integers(-40, 90, 3)
        last = 64 - int(taps.sum())
        while not -128 <= last <= 127:
            taps = rng.integers(-40, 90, 3)
            last = 64 - int(taps.sum())
        phases.append(list(taps) + [last])
    return phases[0], phases[1]


def coefficient_words(rng):
    """Mostly unity-gain filters, some wide random ones and rail values."""
    words = []
    special_shifts = [0, 1, 22, 23, 24, 63]
    for address in range(model.COEF_WORDS):
        if address % 29 == 5:
            shift = special_shifts[(address // 29) % len(special_shifts)]
            taps = rng.choice([-512, 511, 0, -1], size=model.COEF_TAPS)
        elif address % 4 == 3:
            shift = int(rng.integers(10, 14))
            taps = rng.integers(-512, 512, model.COEF_TAPS)
        else:
            shift = int(rng.integers(6, 10))
            taps = rng.integers(-40, 41, model.COEF_TAPS)
            taps[12] = 0
            taps[12] = np.clip((1 << shift) - int(taps.sum()), -512, 511)
        words.append(model.pack_coefficient(taps, shift))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def row_words(row, pixels_per_word, bytes_of):
    words = []
    for w in range(len(row) // pixels_per_word):
        value = 0
        for k, byte in enumerate(bytes_of(row, w)):
            value |= int(byte) << (8 * k)
        words.append(value)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extreme-taps", action="store_true")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    luma = textured_plane(rng, ROWS, WIDTH)
    cb = textured_plane(rng, ROWS // 2, WIDTH // 2)
    cr = textured_plane(rng, ROWS // 2, WIDTH // 2)

    luma0, luma1 = polyphase_taps(rng, args.extreme_taps)
    chroma0, chroma1 = polyphase_taps(rng, False)
    if args.extreme_taps:
        chroma0, chroma1 = [-2, 13, 60, -7], [-7, 60, 13, -2]
    tap_words = (tap_word(luma0), tap_word(luma1), tap_word(chroma0), tap_word(chroma1))

    words = coefficient_words(rng)
    taps, shifts = model.decode_coefficients(words)

    bands = model.band_count(ROWS)
    entries = rng.integers(0, 8, size=(bands, TILES)) & 0x7
    roi = (rng.random((bands, TILES)) < 0.45).astype(np.int64)
    entries = (entries & 0x6) | roi
    classes = (entries >> 1) & 3

    plain = model.polyphase_upscale(luma, tap_words[0], tap_words[1])
    pixel_classes = classes.repeat(16, 0).repeat(16, 1)[:ROWS]
    learned = model.learned_upscale(luma, pixel_classes, taps, shifts)
    out_cb = model.polyphase_upscale(cb, tap_words[2], tap_words[3])
    out_cr = model.polyphase_upscale(cr, tap_words[2], tap_words[3])

    # Stimulus
    write_hex(os.path.join(args.outdir, "config.hex"),
              [ROWS, *tap_words, bands * TILES], 8)
    luma_words = []
    for r in range(ROWS):
        luma_words += row_words(luma[r], 8, lambda row, w: row[8 * w:8 * w + 8])
    write_hex(os.path.join(args.outdir, "luma.hex"), luma_words, 16)
    chroma_words = []
    for j in range(ROWS // 2):
        pairs = np.stack([cb[j], cr[j]], axis=1).reshape(-1)
        chroma_words += row_words(pairs, 8, lambda row, w: row[8 * w:8 * w + 8])
    write_hex(os.path.join(args.outdir, "chroma.hex"), chroma_words, 16)
    write_hex(os.path.join(args.outdir, "coef.hex"), words, 64)

    tiles = []
    for b in range(bands):
        for c in range(TILES):
            tiles.append((int(roi[b, c]) << 14) | (int(classes[b, c]) << 12) | (b << 5) | c)
    write_hex(os.path.join(args.outdir, "tiles.hex"), tiles, 4)

    # Expected raw tiles: 32 luma rows, then 16 Cb and 16 Cr rows, per tile
    expect_luma = []
    expect_chroma = []
    for b in range(bands):
        for c in range(TILES):
            source = learned if roi[b, c] else plain
            for v in range(32):
                value = 0
                y = 32 * b + v
                if y < 2 * ROWS:
                    for u in range(32):
                        value |= int(source[y, 32 * c + u]) << (8 * u)
                expect_luma.append(value)
            for plane in (out_cb, out_cr):
                for v in range(16):
                    value = 0
                    y = 16 * b + v
                    if y < ROWS:
                        for u in range(16):
                            value |= int(plane[y, 16 * c + u]) << (8 * u)
                    expect_chroma.append(value)
    write_hex(os.path.join(args.outdir, "expect_luma.hex"), expect_luma, 64)
    write_hex(os.path.join(args.outdir, "expect_chroma.hex"), expect_chroma, 32)

    roi_count = int(roi.sum())
    print(f"lane vectors: {bands * TILES} tiles, {roi_count} ROI, taps "
          f"{[hex(w) for w in tap_words]}, written to {args.outdir}")


if __name__ == "__main__":
    main()
