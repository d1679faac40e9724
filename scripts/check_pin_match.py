#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pin_match.py : north and south pins match for abutment
# ---------------------------------------------------------------------------
import argparse
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import TWIN_PREFIXES, pin_rect, read_def, twin_difference, twin_pairs  # noqa: E402

GROUPS = {"rn_": "register chain", "scan_in[": "scan"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--settings", required=True, help="floorplan settings with the scan chain count")
    args = parser.parse_args()

    chains = tomllib.load(open(args.settings, "rb"))["scan"]["chains"]

    design = read_def(args.def_path)
    if design.units != 1000:
        raise SystemExit(f"check_pin_match: DEF units {design.units}, expected 1000 per um")
    die = design.die
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Pairs and orphans
    pairs, orphans = twin_pairs(signals)
    faults = {}
    for name in orphans:
        north = name
        for north_prefix, south_prefix in TWIN_PREFIXES:
            if name.startswith(south_prefix):
                north = north_prefix + name[len(south_prefix):]
        faults.setdefault(north, []).append(f"{name} has no twin")

    # Edges, offsets, layers and widths
    for north, south in pairs:
        north_rect, south_rect = pin_rect(signals[north]), pin_rect(signals[south])
        if north_rect is not None and north_rect[3] != die[3]:
            faults.setdefault(north, []).append(f"{north} does not reach the north edge")
        if south_rect is not None and south_rect[1] != die[1]:
            faults.setdefault(north, []).append(f"{south} does not reach the south edge")
        difference = twin_difference(signals[north], signals[south], die)
        if difference:
            faults.setdefault(north, []).append(f"{north} and {south}: {difference}")

    kinds = {north: sum(1 for name, _ in pairs if name.startswith(north)) for north, _ in TWIN_PREFIXES}
    for north, count in kinds.items():
        if count == 0:
            faults.setdefault(north + "*", []).append(f"no {north}* pin has a twin")
    if kinds["scan_in["] != chains:
        faults.setdefault("scan_in[*]", []).append(f"{kinds['scan_in[']} scan pairs for {chains} chains")

    for name in sorted(faults):
        for fault in faults[name]:
            print(f"FAIL {fault}")
    summary = ", ".join(f"{count} {GROUPS[north]}" for north, count in kinds.items())
    if faults:
        print(f"check_pin_match: FAILED {', '.join(sorted(faults))}")
        sys.exit(1)
    print(f"check_pin_match: PASS {len(pairs)} pairs ({summary}) at equal offset, layer and width,"
          f" north pins on the north edge and south pins on the south edge")


if __name__ == "__main__":
    main()
