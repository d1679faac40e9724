#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# seam_windows.py : which sign-off DRC windows judged the pair's seam
# ---------------------------------------------------------------------------
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# Layers whose shapes the window files hold whole: M8 straps run west to
# east and M9 straps south to north, so they place a window in y and in x.
M8 = (80, 0)
M9 = (90, 0)


def grid(count, width, height):
    """Columns and rows of COUNT windows, as near square as the die allows."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        skew = abs(math.log((width / columns) / (height / rows)))
        if best is None or skew < best[0]:
            best = (skew, columns, rows)
    return best[1], best[2]


def window_tile(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for name, (layer, datatype) in (("M8", M8), ("M9", M9)):
        index = layout.find_layer(layer, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if region.is_empty():
            return None
        boxes[name] = region.bbox()
    x = (boxes["M9"].left + boxes["M9"].right) / 2 * layout.dbu
    y = (boxes["M8"].bottom + boxes["M8"].top) / 2 * layout.dbu
    return int(x // (width / columns)), int(y // (height / rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc folder each")
    parser.add_argument("--seam-y", type=float, required=True, help="the seam's height in um")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    judged = {}
    columns = rows = None
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        try:
            with open(report_path) as handle:
                drc = json.load(handle)["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"seam_windows: {report_path}: no drc check ({error})")
        deck = [item for item in drc.get("items", []) if item.get("name") == "deck"]
        notes = " ".join(drc.get("notes", []))
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", notes)
        if drc.get("status") != "pass" or not deck or deck[0].get("status") != "pass" or not match:
            sys.exit(f"seam_windows: {report_path}: the deck did not pass, or its window count is missing")
        drawn, count = int(match.group(1)), int(match.group(2))
        columns, rows = grid(count, args.width, args.height)
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(files) != drawn:
            sys.exit(f"seam_windows: {run} names {drawn} windows and holds {len(files)}")
        for path in files:
            tile = window_tile(path, columns, rows, args.width, args.height)
            if tile is None:
                sys.exit(f"seam_windows: {path} has no M8 or M9 strap to place it by")
            judged.setdefault(tile, []).append(os.path.basename(os.path.normpath(run)))

    seam_row = int(args.seam_y // (args.height / rows))
    print(f"windows: {columns} columns of {args.width / columns:.3f} um, {rows} rows of {args.height / rows:.3f} um; "
          f"the seam at y = {args.seam_y} um lies in row {seam_row}")
    missing = []
    for column in range(columns):
        runs = judged.get((column, seam_row), [])
        x0 = column * args.width / columns
        state = "judged in " + ", ".join(runs) if runs else "not judged"
        print(f"  column {column:2d} (x {x0:7.3f} to {x0 + args.width / columns:7.3f} um): {state}")
        if not runs:
            missing.append(column)
    if missing:
        print(f"SEAM OPEN {len(missing)} of {columns} seam windows not judged: columns {', '.join(map(str, missing))}")
        sys.exit(1)
    print(f"SEAM PASS {columns} of {columns} seam windows judged")


if __name__ == "__main__":
    main()
