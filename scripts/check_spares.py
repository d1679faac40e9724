#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py : spare and revision bit cells in a layout
# ---------------------------------------------------------------------------
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import read_def, read_lef  # noqa: E402

PASSING = ("BUF", "INV", "HB", "CKINV")

# Legalisation moves a cluster's cells by a few rows and sites at most; a
# cell found further away was moved by a later step.
MOVE_LIMIT_UM = 6.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--def", dest="def_path", required=True, help="routed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    design = read_def(args.def_path)
    with open(args.table) as file:
        table = list(csv.DictReader(file, delimiter="\t"))
    if not table:
        raise SystemExit("check_spares: the table is empty")

    pin_net = {}
    net_loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN":
                master = library.masters[design.components[instance]["master"]]
                if master.directions.get(pin) == "INPUT":
                    net_loads[net] = net_loads.get(net, 0) + 1
    port_of_net = {pin["net"]: name for name, pin in design.pins.items() if pin.get("direction") == "INPUT"}

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net]
            driver = next((i for i, p in design.nets[net]
                           if i != "PIN" and library.masters[design.components[i]["master"]].directions.get(p) == "OUTPUT"),
                          None)
            if driver is None or not design.components[driver]["master"].startswith(PASSING):
                return None
            net = pin_net.get((driver, "A"))
        return None

    faults = {}

    def fault(name, text):
        faults.setdefault(name, []).append(text)

    moved = 0.0
    clusters = set()
    bits = {}
    for row in table:
        name, wanted = row["instance"], row["master"]
        component = design.components.get(name)
        if component is None:
            fault(name, "missing")
            continue
        if component["master"] != wanted:
            fault(name, f"is {component['master']}, not {wanted}")
            continue
        if component.get("x") is None:
            fault(name, "unplaced")
            continue
        distance = max(abs(component["x"] / 1000 - float(row["x_um"])), abs(component["y"] / 1000 - float(row["y_um"])))
        moved = max(moved, distance)
        if distance > MOVE_LIMIT_UM:
            fault(name, f"moved {distance:.1f} um from its planned place")

        master = library.masters[wanted]
        inputs = [pin for pin, direction in master.directions.items() if direction == "INPUT" and pin != "VDD" and pin != "VSS"]
        outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
        if row["cluster"] == "revision":
            bits.setdefault(name.rsplit(".", 1)[0], []).append((name, component, master))
            if pin_net.get((name, outputs[0])) != row["tie_net"]:
                fault(name, f"drives {pin_net.get((name, outputs[0]))}, not {row['tie_net']}")
            continue

        clusters.add(row["cluster"])
        if wanted.startswith("TIE"):
            own = pin_net.get((name, outputs[0]))
            if row["tie_net"] == "-":
                if own is not None and net_loads.get(own):
                    fault(name, f"drives {own}, which has loads")
            elif own != row["tie_net"]:
                fault(name, f"drives {own}, not {row['tie_net']}")
        elif wanted.startswith("SDF"):
            for pin in ("D",):
                if pin_net.get((name, pin)) != row["tie_net"]:
                    fault(name, f"{pin} on {pin_net.get((name, pin))}, not {row['tie_net']}")
            root = clock_root(name)
            if root != row["clock"]:
                fault(name, f"clocked from {root}, not {row['clock']}")
        else:
            for pin in inputs:
                if pin_net.get((name, pin)) != row["tie_net"]:
                    fault(name, f"{pin} on {pin_net.get((name, pin))}, not {row['tie_net']}")
            for pin in outputs:
                net = pin_net.get((name, pin))
                if net is not None and net_loads.get(net):
                    fault(name, f"{pin} drives {net}")

    # Each bit's two cells abut in one row
    for bit, cells in sorted(bits.items()):
        if len(cells) != 2:
            continue
        (first, a, master_a), (second, b, master_b) = sorted(cells, key=lambda cell: cell[1]["x"])
        if a["y"] != b["y"] or a["x"] + round(master_a.width * 1000) != b["x"]:
            fault(second, f"does not abut {first}")

    print(f"{len(table)} cells in the table: {len(clusters)} spare clusters and {len(bits)} revision bits")
    print(f"largest move from the planned place {moved:.2f} um (limit {MOVE_LIMIT_UM} um)")
    for name in sorted(faults):
        print(f"FAIL {name}: {'; '.join(faults[name])}")
    if faults:
        print(f"check_spares: FAILED {', '.join(sorted(faults))}")
        sys.exit(1)
    print(f"check_spares: PASS {len(table)} spare and bit cells in place, with their masters and pins")


if __name__ == "__main__":
    main()
