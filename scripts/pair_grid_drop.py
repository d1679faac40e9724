#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pair_grid_drop.py : static drop of the pair's grid per rail
# ---------------------------------------------------------------------------
import argparse
import csv
import hashlib
import json
import pathlib
import sys

COPIES = ("u_north", "u_south")
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_voltages(path, rail):
    """Voltage at each copy's supply pin of RAIL, from the grid analysis."""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no voltage file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [column.strip() for column in rows[0]] != COLUMNS:
        raise Unreadable(f"{path}: header is not {','.join(COLUMNS)}")
    voltages = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: unread line {','.join(row)!r}")
        instance, terminal = row[0].strip(), row[1].strip()
        if instance not in COPIES or terminal != rail:
            raise Unreadable(f"{path}:{number}: {instance}/{terminal} is not a copy's {rail} pin")
        if instance in voltages:
            raise Unreadable(f"{path}:{number}: {instance} given twice")
        try:
            voltages[instance] = float(row[5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unread voltage {row[5]!r}")
    missing = [copy for copy in COPIES if copy not in voltages]
    if missing:
        raise Unreadable(f"{path}: no voltage for {', '.join(missing)}")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, action="append",
                        help="folder with RAIL.voltage.csv for each rail, one for each analysis")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--copy-mw", type=float, required=True, help="power of each copy, in mW")
    parser.add_argument("--def", dest="layout", required=True, help="the pair's layout that was analysed")
    parser.add_argument("--limit", type=float, required=True, help="limit per rail, in percent")
    parser.add_argument("--out", required=True, help="JSON summary for the drop sum, with each rail's worst")
    args = parser.parse_args()

    try:
        if not pathlib.Path(args.layout).is_file():
            raise Unreadable(f"no layout {args.layout}")
        rails = {rail: 0.0 for rail in RAILS}
        by_analysis = {}
        print(f"{'Analysis':<10} {'Rail':<6} {'Copy':<8} {'Voltage V':>10} {'Drop mV':>9} {'Drop %':>8}")
        for folder in args.dir:
            name = pathlib.Path(folder).name
            by_analysis[name] = {}
            for rail, kind in RAILS.items():
                voltages = copy_voltages(pathlib.Path(folder) / f"{rail}.voltage.csv", rail)
                worst = 0.0
                for copy, volts in sorted(voltages.items()):
                    drop = args.volts - volts if kind == "power" else volts
                    if drop < 0:
                        raise Unreadable(f"{rail}: {copy} at {volts} V lies beyond its supply")
                    print(f"{name:<10} {rail:<6} {copy:<8} {volts:>10.6f} {drop * 1000:>9.3f} {100 * drop / args.volts:>8.4f}")
                    worst = max(worst, 100 * drop / args.volts)
                by_analysis[name][rail] = worst
                rails[rail] = max(rails[rail], worst)
    except Unreadable as error:
        print(f"pair_grid_drop: FAILED {error}")
        sys.exit(1)

    summary = {"top": "laredo_nlc_pair", "def": args.layout, "def_sha256": sha256(args.layout),
               "volts": args.volts, "copy_mw": args.copy_mw, "limit_pct": args.limit, "drop_pct": rails,
               "drop_pct_by_analysis": by_analysis}
    pathlib.Path(args.out).write_text(json.dumps(summary, indent=2) + "\n")
    over = [f"{rail} {value:.3f}%" for rail, value in rails.items() if value > args.limit]
    figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in rails.items())
    if over:
        print(f"pair_grid_drop: FAILED {', '.join(over)} (limit {args.limit:g}% per rail, {args.copy_mw:g} mW a copy)")
        sys.exit(1)
    print(f"pair_grid_drop: PASS {figures} (limit {args.limit:g}% per rail, {args.copy_mw:g} mW a copy)")


if __name__ == "__main__":
    main()
