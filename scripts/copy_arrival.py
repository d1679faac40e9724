#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# copy_arrival.py : revision C's mean clock arrival for the pair's SDC
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys

CLOCKS = ("clk", "reg_clk")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of revision C's own sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS":
        sys.exit(f"copy_arrival: {args.report} says {report.get('verdict')}, not PASS")
    figures = report.get("figures", {})

    lines = []
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if name not in figures:
                    sys.exit(f"copy_arrival: {args.report} has no figure {name}")
                picoseconds = round(float(figures[name]) * 1000.0, 3)
                lines.append(f"set copy_arrival({clock},{mode},{corner}) {picoseconds:8.3f}")

    source = re.sub(r"^.*?build/", "build/", args.report)
    with open(args.out, "w") as handle:
        handle.write("# Revision C's mean clock arrival at its registers, in ps, by clock, mode and corner\n")
        handle.write(f"# Written by scripts/copy_arrival.py from {source}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"copy_arrival: {len(lines)} arrivals to {args.out}")


if __name__ == "__main__":
    main()
