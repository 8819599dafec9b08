#!/usr/bin/env python3
# =============================================================================
# make_def.py : small DEF cases for the strap check
# =============================================================================
import argparse

# A 20 by 20 um core with straps on M5, M6 and M7. The bad case packs the M6
# straps at 1.2 um, so that they and their spacing cover over a fifth of the
# tracks.
parser = argparse.ArgumentParser()
parser.add_argument("--bad", action="store_true")
parser.add_argument("out")
args = parser.parse_args()

size = 20000
lines = [
    "VERSION 5.8 ;",
    "DESIGN strap_case ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {size} {size} ) ;",
    f"ROW ROW_0 asap7sc7p5t 0 0 N DO {size // 54} BY 1 STEP 54 0 ;",
    f"ROW ROW_1 asap7sc7p5t 0 {size - 270} N DO {size // 54} BY 1 STEP 54 0 ;",
]
for layer, axis, pitch in [("M4", "Y", 48), ("M5", "X", 48), ("M6", "Y", 64), ("M7", "X", 64)]:
    lines.append(f"TRACKS {axis} {pitch // 4} DO {size // pitch} STEP {pitch} LAYER {layer} ;")
lines += ["COMPONENTS 0 ;", "END COMPONENTS", "PINS 0 ;", "END PINS", "SPECIALNETS 1 ;", "- VDD"]
first = True
for layer, width, pitch, vertical in [("M5", 120, 5400, True), ("M6", 288, 1200 if args.bad else 10800, False),
                                      ("M7", 544, 21600 // 4, True)]:
    for centre in range(1000, size, pitch):
        start, end = (f"( {centre} 0 )", f"( {centre} {size} )") if vertical else (f"( 0 {centre} )", f"( {size} {centre} )")
        lines.append(f"  {'+ ROUTED' if first else 'NEW'} {layer} {width} + SHAPE STRIPE {start} {end}")
        first = False
lines += ["  + USE POWER ;", "END SPECIALNETS", "END DESIGN"]
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
