# =============================================================================
# layout_picture.py : small picture of a layout for the README
# =============================================================================
"""Draws a DEF (with the kit's LEF views) or a GDS into a small PNG."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF or GDS file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE (300/0)"

    view = lay.LayoutView()
    view.load_layout(args.layout, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    if not os.path.getsize(args.out):
        raise SystemExit("layout_picture: empty picture")


if __name__ == "__main__":
    main()
