#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : share of SLVT standard cells in a layout
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
import tomllib
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import cell_role, read_def, read_lef  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="floorplan settings with the [cells] limit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    limit = tomllib.load(open(args.settings, "rb"))["cells"]["slvt_max_share"]
    library = read_lef(args.lef)
    design = read_def(args.def_path)
    unknown = {c["master"] for c in design.components.values()} - set(library.masters)
    if unknown:
        raise SystemExit(f"slvt_share: no LEF for {sorted(unknown)[:5]}")

    # Taps, fill and decaps hold no logic and would only dilute the share as
    # fill grows, so only logic cells are counted. Macros are not cells.
    counts = Counter()
    left_out = Counter()
    for component in design.components.values():
        master = library.masters[component["master"]]
        role = cell_role(master)
        if role != "cell":
            left_out[role] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.name)
        if match is None:
            raise SystemExit(f"slvt_share: {component['name']} ({master.name}) has no known threshold flavour")
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"slvt_share: no standard cells in {args.def_path}")
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:8d} {100 * counts[flavour] / total:7.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"left out: {left_out['tap']} taps, {left_out['fill']} fill and decap cells, {left_out['macro']} macros")

    share = counts["SLVT"] / total
    verdict = "PASS" if share <= limit else "FAILED"
    print(f"slvt_share: {verdict} {100 * share:.2f}% of {total} standard cells, limit {100 * limit:.0f}%")
    sys.exit(0 if share <= limit else 1)


if __name__ == "__main__":
    main()
