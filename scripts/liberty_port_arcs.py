#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_port_arcs.py : model and routed figures of named ports' arcs
# ---------------------------------------------------------------------------
# Reads the same files as the Liberty check and prints, for each arc of the
# named ports, the model's and the routed figure, their difference and the
# check's limit, so that two layouts' arcs can be set side by side.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="views folder of a layout")
    parser.add_argument("--case", required=True, help="corner and mode, such as ss_func")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    options = parser.parse_args()

    views = Path(options.views)
    liberty = views / f"laredo_nlc_{options.case}.lib"
    reference = views / "reference" / f"port_timing_{options.case}.rpt"
    passed, lines = compare_liberty.compare(str(liberty), str(reference), options.sdc, options.case)
    arcs, _ = compare_liberty.model_arcs(compare_liberty.read_liberty(str(liberty)))
    paths, _, _ = compare_liberty.read_reference(str(reference))
    derate, load = compare_liberty.sdc_conditions(options.sdc)
    wanted = set(options.ports)
    found = 0
    print(f"{'Case':<9} {'Kind':<6} {'Port':<14} {'Edge':<5} {'Model':>8} {'Routed':>8} {'Diff':>7} {'Limit':>6}")
    for key, table in sorted(arcs.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
        kind, port, edge, clock = key
        if port not in wanted or key not in paths:
            continue
        routed, slews = paths[key]
        if kind in ("setup", "hold"):
            modelled = table.lookup({"related_pin_transition": slews["clock"],
                                     "constrained_pin_transition": slews["data"]})
        else:
            modelled = table.lookup({"input_net_transition": slews["clock"], "related_pin_transition": slews["clock"],
                                     "total_output_net_capacitance": load})
            modelled *= derate["late" if kind == "late" else "early"]
        limit = max(compare_liberty.ABSOLUTE_PS, compare_liberty.RELATIVE * abs(routed))
        found += 1
        print(f"{options.case:<9} {kind:<6} {port:<14} {edge:<5} {modelled:8.2f} {routed:8.2f} "
              f"{modelled - routed:+7.2f} {limit:6.2f}")
    if not found:
        sys.exit("liberty_port_arcs: no arc of the named ports")


if __name__ == "__main__":
    main()
