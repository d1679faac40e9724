#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stream_gds.py : final DEF to GDS with the kit's cells
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # Every cell is taken from the kit's GDS by its FOREIGN name, never drawn
    # from LEF. The LEF paths are given whole, since the technology file's own
    # count from the DEF's folder and would silently lose the vias.
    cell_layouts = []
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that came without a layout
    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    # Zero dates in BGNLIB and BGNSTR, so that the same DEF always streams
    # to the same bytes and a rebuild can be compared with a release
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    instances = sum(1 for _ in top.each_inst())
    print(f"stream_gds: {top.name} with {instances} instances of {layout.cells() - 1} cells to {args.out}")


if __name__ == "__main__":
    main()
