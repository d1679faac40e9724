#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_faults.py : layout copy with four spare and bit cell faults
# ---------------------------------------------------------------------------
import argparse
import csv
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.table) as file:
        table = list(csv.DictReader(file, delimiter="\t"))

    def first(test):
        row = next((row for row in table if test(row)), None)
        if row is None:
            raise SystemExit("spare_faults: the table has no cell for a planted fault")
        return row["instance"]

    resized = first(lambda row: row["master"].startswith("NAND2x1"))
    removed = first(lambda row: row["master"].startswith("INVx1"))
    moved = first(lambda row: row["cluster"] == "revision" and row["master"].startswith("TIELO"))
    untied = first(lambda row: row["master"].startswith("XOR2x1"))

    def escaped(name):
        return re.escape(name.replace("[", "\\[").replace("]", "\\]"))

    text = open(args.def_path).read()
    planted = 0

    # A spare NAND2 of size x2 in place of x1
    text, count = re.subn(rf"(- {escaped(resized)} )NAND2x1_", r"\1NAND2x2_", text, count=1)
    planted += count

    # A spare inverter taken out, component and net pins alike
    text, count = re.subn(rf"\n *- {escaped(removed)} [^;]*;", "", text, count=1)
    planted += count
    text = re.sub(rf" \( {escaped(removed)} \S+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)

    # A bit cell one site away from its twin
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}"
    text, count = re.subn(rf"(- {escaped(moved)} \S+ .*?\+ FIXED \( )(\d+) (\d+ \))", shift, text, count=1, flags=re.S)
    planted += count

    # A spare XOR2 input off its tie net
    text, count = re.subn(rf" \( {escaped(untied)} A \)", "", text, count=1)
    planted += count

    if planted != 4:
        raise SystemExit(f"spare_faults: {planted} of 4 faults planted")
    open(args.out, "w").write(text)
    print(", ".join(sorted([resized, removed, moved, untied])))


if __name__ == "__main__":
    main()
