#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import csv
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import cell_role, core_box, read_def, read_lef, role_totals, twin_difference, twin_pairs  # noqa: E402

MACRO_ROLE = re.compile(r"^u_reader_(a|b)\..*\bu_(look_lo|look_hi|adapt_lo|adapt_hi|delay)\b.*\.u_mem$")
SIDES = [
    (re.compile(r"^(adc_|clk$|reg_clk$|rst_n$|reg_rst_n$|scan_en$)"), "west"),
    (re.compile(r"^(out_|dec_)"), "east"),
    (re.compile(r"^(rn_|scan_in\[)"), "north"),
    (re.compile(r"^(rs_|scan_out\[)"), "south"),
]
CONTROLS = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"}
PASSING = ("BUF", "INV", "HB", "CKINV")


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def box(component, library):
    master = library.masters[component["master"]]
    return (component["x"], component["y"],
            component["x"] + round(master.width * 1000), component["y"] + round(master.height * 1000))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_macro(component, library):
    return cell_role(library.masters[component["master"]]) == "macro"


# ---------------------------------------------------------------------------
# Outline and utilisation
# ---------------------------------------------------------------------------
def check_outline(report, settings, library, floorplan, added_area):
    target = settings["outline"]
    tolerance = target["tolerance"]
    core = core_box(floorplan, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = role_totals(floorplan, library)
    cells, macros, taps = totals["cell"]["area"] + added_area, totals["macro"]["area"], totals["tap"]["area"]
    utilisation = (cells + macros) / core_area
    report.check("utilisation", abs(utilisation - target["utilisation"]) <= tolerance,
                 f"{100 * utilisation:.2f}% of the core at the floorplan ({100 * (cells + macros + taps) / core_area:.2f}%"
                 f" with taps), target {100 * target['utilisation']:.0f}%"
                 + (f", {added_area / 1e6:.1f} um2 of cells inserted later included" if added_area else ""))
    die = floorplan.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("aspect", abs(aspect - target["aspect"]) <= tolerance * target["aspect"],
                 f"die {(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um, aspect {aspect:.3f}")


# ---------------------------------------------------------------------------
# Macros: rows, orientation and keep-outs
# ---------------------------------------------------------------------------
def check_macros(report, settings, library, placed):
    macros = settings["macros"]
    core = core_box(placed, library)
    centre = (placed.die[1] + placed.die[3]) / 2
    band = placed.die[0] + round(settings["pins"]["band_um"] * 1000)
    found = {}
    wrong_orient = []
    wrong_row = []
    for component in placed.components.values():
        if not is_macro(component, library):
            continue
        match = MACRO_ROLE.match(component["name"])
        if not match:
            wrong_row.append(f"{component['name']} has no role")
            continue
        reader, role = match.groups()
        found[(reader, role)] = component
        wanted = macros["orientation"][role][0 if reader == "a" else 1]
        if component["orient"] != wanted:
            wrong_orient.append(f"{component['name']} {component['orient']} (want {wanted})")
        x0, y0, x1, y1 = box(component, library)
        edge_gap = core[3] - y1 if reader == "a" else y0 - core[1]
        if edge_gap > 540 or edge_gap < 0:
            wrong_row.append(f"{component['name']} {edge_gap / 1000:.3f} um from its outer edge")
        if (reader == "a" and y0 < centre) or (reader == "b" and y1 > centre):
            wrong_row.append(f"{component['name']} crosses the centre line")
        if x0 < band:
            wrong_row.append(f"{component['name']} lies in the west pin band")
    missing = [f"{r}.{m}" for r in "ab" for m in macros["order"] if (r, m) not in found]
    report.check("macro_orientation", not wrong_orient and not missing,
                 "; ".join(wrong_orient + [f"missing {m}" for m in missing]) or f"{len(found)} macros as the table")

    for reader in "ab":
        placed_order = sorted((c["x"], role) for (r, role), c in found.items() if r == reader)
        if [role for _, role in placed_order] != [m for m in macros["order"] if (reader, m) in found]:
            wrong_row.append(f"reader {reader} row order {[role for _, role in placed_order]}")
        for west, east in (("look_lo", "look_hi"), ("adapt_lo", "adapt_hi")):
            if (reader, west) in found and (reader, east) in found:
                gap = box(found[(reader, east)], library)[0] - box(found[(reader, west)], library)[2]
                if abs(gap - macros["channel_um"] * 1000) > 500:
                    wrong_row.append(f"reader {reader} {west}/{east} channel {gap / 1000:.3f} um")
    report.check("macro_rows", not wrong_row, "; ".join(wrong_row) or "each reader's row on its outer edge, east of the band")

    halo = round(macros["halo_um"] * 1000)
    zones = []
    for component in found.values():
        x0, y0, x1, y1 = box(component, library)
        zones.append((component["name"], (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = []
    for component in placed.components.values():
        if component.get("x") is None or is_macro(component, library):
            continue
        cell = box(component, library)
        for name, zone in zones:
            if overlaps(cell, zone):
                intruders.append(f"{component['name']} in the keep-out of {name}")
    report.check("keepout", not intruders,
                 "; ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "")
                 if intruders else f"no cell within {macros['halo_um']} um of a macro")


# ---------------------------------------------------------------------------
# Pins: sides, halves, twins and layers
# ---------------------------------------------------------------------------
def pin_edge(pin, die, reach):
    x, y = pin["x"], pin["y"]
    if x - die[0] <= reach:
        return "west"
    if die[2] - x <= reach:
        return "east"
    if die[3] - y <= reach:
        return "north"
    if y - die[1] <= reach:
        return "south"
    return "inside"


def check_pins(report, settings, placed):
    pins = settings["pins"]
    die = placed.die
    reach = round(pins["length_um"] * 1000)
    centre = (die[1] + die[3]) / 2
    band = die[0] + round(pins["band_um"] * 1000)
    control_band = round(pins["centre_gap_um"] * 1000)
    wrong_side = []
    wrong_layer = []
    signals = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if pin.get("x") is None:
            wrong_side.append(f"{name} unplaced")
            continue
        side = next((side for pattern, side in SIDES if pattern.match(name)), None)
        edge = pin_edge(pin, die, reach)
        if side is None or edge != side:
            wrong_side.append(f"{name} on {edge} (want {side})")
            continue
        if pin["layer"] != pins[f"{side}_layer"]:
            wrong_layer.append(f"{name} on {pin['layer']} (want {pins[side + '_layer']})")
        if re.match(r"^(adc|out|dec)_a_", name) and pin["y"] <= centre:
            wrong_side.append(f"{name} in the south half")
        if re.match(r"^(adc|out|dec)_b_", name) and pin["y"] >= centre:
            wrong_side.append(f"{name} in the north half")
        if name in CONTROLS and abs(pin["y"] - centre) > control_band:
            wrong_side.append(f"{name} outside the centre band")
        if side in ("north", "south") and pin["x"] > band:
            wrong_side.append(f"{name} east of the {pins['band_um']} um band")
    report.check("pin_sides", not wrong_side, "; ".join(wrong_side[:8]) or f"{len(signals)} ports on their edges")
    report.check("pin_layers", not wrong_layer, "; ".join(wrong_layer[:8]) or "every edge on its layer")

    pairs, orphans = twin_pairs(signals)
    unmatched = [f"{name} has no twin" for name in orphans]
    for north, south in pairs:
        difference = twin_difference(signals[north], signals[south], die)
        if difference:
            unmatched.append(f"{north} and {south}: {difference}")
    report.check("pin_twins", not unmatched and len(pairs) > 0,
                 "; ".join(unmatched[:8]) or f"{len(pairs)} north and south pairs at equal offset, layer and width")


# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
def check_layers(report, settings, placed):
    layers = settings["layers"]
    bottom, top = layer_number(layers["signal_bottom"]), layer_number(layers["signal_top"])
    forbidden = set(layers["forbidden"])
    faults = []
    if bottom != 2 or top != 7:
        faults.append(f"settings route signals on {layers['signal_bottom']} to {layers['signal_top']}")
    if forbidden & {f"M{n}" for n in range(bottom, top + 1)}:
        faults.append("a forbidden layer is among the signal layers")
    for name, pin in placed.pins.items():
        used = pin["layers"] & forbidden
        if used:
            faults.append(f"pin {name} on {sorted(used)}")
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and not bottom <= layer_number(pin["layer"]) <= top:
            faults.append(f"pin {name} on {pin['layer']}")
    for kind, used in (("supply wires", placed.special_layers), ("signal wires", placed.wire_layers)):
        if used & forbidden:
            faults.append(f"{kind} on {sorted(used & forbidden)}")
    report.check("routing_layers", not faults,
                 "; ".join(faults[:8]) or f"signals on {layers['signal_bottom']} to {layers['signal_top']},"
                 f" nothing on {', '.join(sorted(forbidden))}")


# ---------------------------------------------------------------------------
# Scan chains, traced through the netlist of the DEF
# ---------------------------------------------------------------------------
def check_scan(report, settings, library, placed):
    scan = settings["scan"]
    pin_net = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in placed.pins.items()}
    net_ports = {}
    for name, net in port_net.items():
        net_ports.setdefault(net, []).append(name)

    def master(instance):
        return library.masters[placed.components[instance]["master"]]

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in net_ports.get(net, []):
                if placed.pins[port]["direction"] == "INPUT":
                    return port
            driver = next(((i, p) for i, p in placed.nets[net]
                           if i != "PIN" and master(i).directions.get(p) == "OUTPUT"), None)
            if driver is None:
                return None
            name = placed.components[driver[0]]["master"]
            through = "CLK" if name.startswith("ICG") else "A" if name.startswith(PASSING) else None
            if through is None:
                return None
            net = pin_net.get((driver[0], through))
        return None

    def next_links(net):
        """Scan inputs and scan_out ports that a net reaches through buffers."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for port in net_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("PORT", port))
            for instance, pin in placed.nets.get(net, []):
                if instance == "PIN":
                    continue
                name = placed.components[instance]["master"]
                if pin == "SI" and name.startswith("SDF"):
                    found.append((instance, pin))
                elif pin == "A" and name.startswith(PASSING):
                    stack.append(pin_net.get((instance, "Y")))
        return found

    faults = []
    chains = []
    for index in range(scan["chains"]):
        start = f"scan_in[{index}]"
        if start not in port_net:
            faults.append(f"no port {start}")
            chains.append([])
            continue
        members = []
        links = next_links(port_net[start])
        while True:
            if len(links) != 1:
                faults.append(f"chain {index} forks or breaks after {len(members)} flops ({links[:3]})")
                break
            instance, pin = links[0]
            if instance == "PORT":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if instance in members:
                faults.append(f"chain {index} loops at {instance}")
                break
            members.append(instance)
            links = next_links(pin_net.get((instance, "QN")))
        chains.append(members)

    in_chains = [flop for chain in chains for flop in chain]
    scan_flops = [name for name, c in placed.components.items() if c["master"].startswith("SDF")]
    if len(set(in_chains)) != len(in_chains):
        faults.append("a flop sits in two chains")
    missing = set(scan_flops) - set(in_chains)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core = chains[:scan["core_chains"]]
    lengths = [len(chain) for chain in core]
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        if (max(lengths) - min(lengths)) > max(1, 2 * scan["length_spread"] * mean):
            faults.append(f"core chain lengths {lengths}")
    for index, chain in enumerate(chains):
        if chain and re.search(r"\.meta(\$|$)", chain[-1]):
            faults.append(f"chain {index} ends on a synchroniser's first stage")
    report.check("scan_chains", not faults,
                 "; ".join(faults[:6]) or f"{len(chains)} chains of {[len(c) for c in chains]} flops")

    wrong_clock = []
    for index, chain in enumerate(chains):
        wanted = scan["core_clock"] if index < scan["core_chains"] else scan["register_clock"]
        for flop in chain:
            root = clock_root(flop)
            if root != wanted:
                wrong_clock.append(f"chain {index} holds {flop} on {root}")
    report.check("scan_clocks", not wrong_clock,
                 "; ".join(wrong_clock[:6]) or f"chains 0 to {scan['core_chains'] - 1} on {scan['core_clock']},"
                 f" chain {scan['core_chains']} on {scan['register_clock']}")


def check_flavours(report, settings, library, placed):
    cells = [c for c in placed.components.values() if cell_role(library.masters[c["master"]]) == "cell"]
    slvt = sum(1 for c in cells if c["master"].endswith(settings["cells"]["slvt_suffix"]))
    share = slvt / max(1, len(cells))
    report.check("slvt_share", share <= settings["cells"]["slvt_max_share"],
                 f"{slvt} of {len(cells)} cells ({100 * share:.1f}%), limit {100 * settings['cells']['slvt_max_share']:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--added", help="table of cells inserted after the floorplan (spare cells), which count"
                        " in the utilisation; its instance and master columns are read")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    library = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = floorplan if args.placed == args.floorplan else read_def(args.placed)
    for design in (floorplan, placed):
        unknown = {c["master"] for c in design.components.values()} - set(library.masters)
        if unknown:
            raise SystemExit(f"check_floorplan: no LEF for {sorted(unknown)[:5]}")
        if design.units != 1000:
            raise SystemExit(f"check_floorplan: DEF units {design.units}, expected 1000 per um")

    # Cells of the table that the floorplan lacks count as if placed there
    added_area = 0
    if args.added:
        with open(args.added) as file:
            rows = [row for row in csv.DictReader(file, delimiter="\t") if row["instance"] not in floorplan.components]
        missing = [row["instance"] for row in rows if row["instance"] not in placed.components]
        if not rows or missing:
            raise SystemExit(f"check_floorplan: {args.added} lists no added cells, or cells the placed DEF lacks"
                             f" ({missing[:3]})")
        for row in rows:
            master = library.masters[placed.components[row["instance"]]["master"]]
            added_area += round(master.width * 1000) * round(master.height * 1000)

    report = Report()
    check_outline(report, settings, library, floorplan, added_area)
    check_macros(report, settings, library, placed)
    check_pins(report, settings, placed)
    check_layers(report, settings, placed)
    check_scan(report, settings, library, placed)
    check_flavours(report, settings, library, placed)
    if report.failed:
        print(f"check_floorplan: FAILED {', '.join(report.failed)}")
        sys.exit(1)
    print("check_floorplan: all checks pass")


if __name__ == "__main__":
    main()
