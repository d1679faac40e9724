#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilisation.py : cells and macros over the core, start and final
# ---------------------------------------------------------------------------
import argparse
import csv
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import core_box, read_def, read_lef, role_totals  # noqa: E402


def figures(design, library):
    core = core_box(design, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = role_totals(design, library)
    cells, macros, taps = totals["cell"]["area"], totals["macro"]["area"], totals["tap"]["area"]
    return {
        "core": core,
        "core_um2": core_area / 1e6,
        "cells_um2": cells / 1e6,
        "macros_um2": macros / 1e6,
        "utilisation": (cells + macros) / core_area,
        "with_taps": (cells + macros + taps) / core_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="floorplan settings with the [outline] target")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--added", help="table of cells inserted after the floorplan (spare cells), which count"
                        " at the start; its instance and master columns are read")
    args = parser.parse_args()

    outline = tomllib.load(open(args.settings, "rb"))["outline"]
    library = read_lef(args.lef)
    designs = {"floorplan": read_def(args.floorplan), "final": read_def(args.def_path)}
    for stage, design in designs.items():
        unknown = {c["master"] for c in design.components.values()} - set(library.masters)
        if unknown:
            raise SystemExit(f"utilisation: no LEF for {sorted(unknown)[:5]} in the {stage} DEF")
        if design.units != 1000:
            raise SystemExit(f"utilisation: DEF units {design.units} in the {stage} DEF, expected 1000 per um")
    start, final = (figures(design, library) for design in designs.values())

    # Cells of the table that the floorplan lacks join the start's cells
    if args.added:
        with open(args.added) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            raise SystemExit(f"utilisation: {args.added} lists no cells")
        added = [row for row in rows if row["instance"] not in designs["floorplan"].components]
        unknown = {row["master"] for row in added} - set(library.masters)
        if unknown:
            raise SystemExit(f"utilisation: no LEF for {sorted(unknown)[:5]} in {args.added}")
        area = sum(round(library.masters[row["master"]].width * 1000) * round(library.masters[row["master"]].height * 1000)
                   for row in added)
        core_area = start["core_um2"] * 1e6
        start["cells_um2"] += area / 1e6
        start["utilisation"] += area / core_area
        start["with_taps"] += area / core_area
        print(f"{len(added)} cells of {args.added} ({area / 1e6:.1f} um2) count at the start,"
              f" {len(rows) - len(added)} others were there already")

    # Standard cells and macros over the core; taps are shown beside, fill is never counted
    print(f"{'stage':10} {'cells um2':>10} {'macros um2':>11} {'core um2':>10} {'utilisation':>12} {'with taps':>10}")
    for stage, figure in (("floorplan", start), ("final", final)):
        print(f"{stage:10} {figure['cells_um2']:10.1f} {figure['macros_um2']:11.1f} {figure['core_um2']:10.1f}"
              f" {100 * figure['utilisation']:11.2f}% {100 * figure['with_taps']:9.2f}%")

    faults = []
    if abs(start["utilisation"] - outline["utilisation"]) > outline["tolerance"]:
        faults.append(f"starting figure {100 * start['utilisation']:.2f}% is not within"
                      f" {100 * outline['tolerance']:.0f} points of {100 * outline['utilisation']:.0f}%")
    if designs["final"].die != designs["floorplan"].die or final["core"] != start["core"]:
        faults.append("the final die or core differs from the floorplan's")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAILED" if faults else "PASS"
    print(f"utilisation: {verdict} start {100 * start['utilisation']:.2f}% (target {100 * outline['utilisation']:.0f}%),"
          f" final {100 * final['utilisation']:.2f}%")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
