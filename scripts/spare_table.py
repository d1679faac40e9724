#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_table.py : spare-cell table of a hand-off
# ---------------------------------------------------------------------------
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import read_def, read_lef  # noqa: E402

COLUMNS = ("cluster", "instance", "master", "x_um", "y_um", "tie_net", "clock", "use")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the hand-off")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_path)
    with open(args.table) as file:
        table = list(csv.DictReader(file, delimiter="\t"))
    if not table:
        raise SystemExit("spare_table: the table is empty")

    pin_net = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN":
                master = library.masters[design.components[instance]["master"]]
                if master.directions.get(pin) == "INPUT":
                    loads[net] = loads.get(net, 0) + 1

    rows = []
    used = 0
    for row in table:
        name = row["instance"]
        component = design.components.get(name)
        if component is None or component["master"] != row["master"]:
            raise SystemExit(f"spare_table: {name} is not in {args.def_path} as a {row['master']}")
        master = library.masters[row["master"]]
        signal_pins = [pin for pin, direction in master.directions.items()
                       if direction in ("INPUT", "OUTPUT") and pin not in ("VDD", "VSS")]
        inputs = [pin for pin in signal_pins if master.directions[pin] == "INPUT"]
        outputs = [pin for pin in signal_pins if master.directions[pin] == "OUTPUT"]

        # A spare is in use once an input has left its tie net (for a flop,
        # its D) or an output drives a load; a bit cell once it drives one.
        if row["master"].startswith("SDF"):
            watched = ["D"]
        elif row["master"].startswith("TIE"):
            watched = []
        else:
            watched = inputs
        moved = [pin for pin in watched if pin_net.get((name, pin)) != row["tie_net"]]
        driving = [pin for pin in outputs if loads.get(pin_net.get((name, pin)))]
        if row["cluster"] == "revision" or row["master"].startswith("TIE"):
            use = f"drives {pin_net.get((name, outputs[0]))}" if driving else "open"
        elif moved or (driving and not row["master"].startswith("SDF")):
            connected = [f"{pin}={pin_net.get((name, pin))}" for pin in signal_pins if pin_net.get((name, pin))]
            use = "used: " + " ".join(connected)
            used += 1
        else:
            use = "free"
        rows.append({
            "cluster": row["cluster"],
            "instance": name,
            "master": row["master"],
            "x_um": f"{component['x'] / 1000:.3f}",
            "y_um": f"{component['y'] / 1000:.3f}",
            "tie_net": row["tie_net"],
            "clock": row["clock"],
            "use": use,
        })

    with open(args.out, "w", newline="") as file:
        file.write(f"# written by scripts/spare_table.py from {pathlib.Path(args.def_path).name}; "
                   "places are the cells' origins in the final layout\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare_table: {len(rows)} cells, {used} spare cells in use, in {args.out}")


if __name__ == "__main__":
    main()
