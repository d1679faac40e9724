#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plan_floorplan.py : outline, macro slots and pins from the netlist
# ---------------------------------------------------------------------------
import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from layout_reader import netlist_instances, read_lef  # noqa: E402

MACRO_ROLE = re.compile(r"^u_reader_(a|b)\..*\bu_(look_lo|look_hi|adapt_lo|adapt_hi|delay)\b.*\.u_mem$")
DEF_TO_OPENROAD = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def nm(value):
    return int(round(value * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def fail(message):
    sys.exit(f"plan_floorplan: {message}")


def read_tracks(path):
    """Track offset and pitch across each layer's direction, from make_tracks lines."""
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], (nm(float(v)) for v in words[3::2])))
            tracks.setdefault(words[1], options)
    return tracks


def signal_pin_boxes(paths, macro):
    """Rectangles (layer, x0, y0, x1, y1 in nm) of a macro's signal pins in its LEF."""
    boxes = []
    in_macro = False
    pin = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "PIN":
                pin, use, layer, shapes = words[1], "SIGNAL", None, []
            elif pin is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, *(nm(float(v)) for v in words[1:5])))
            elif words[0] == "END" and words[1:] == [pin]:
                if use == "SIGNAL":
                    boxes += shapes
                pin = None
    return boxes


def pin_centres(boxes, layer, orient, x, y, width, height):
    """World centres of the pin boxes on one layer for a macro placed at x, y."""
    centres = []
    for box_layer, x0, y0, x1, y1 in boxes:
        if box_layer != layer:
            continue
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        if orient in ("FN", "S"):
            cx = width - cx
        if orient in ("S", "FS"):
            cy = height - cy
        centres.append((x + cx, y + cy))
    return centres


def bus_bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    outline = settings["outline"]
    macros = settings["macros"]
    pins = settings["pins"]
    library = read_lef(args.lef)

    # Areas of the synthesized netlist
    cell_area = 0
    macro_area = 0
    cell_count = 0
    macro_size = {}
    macro_master = {}
    for master_name, instance in netlist_instances(args.netlist):
        master = library.masters.get(master_name)
        if master is None:
            fail(f"no LEF for {master_name} ({instance})")
        area = nm(master.width) * nm(master.height)
        if master.kind.startswith("BLOCK"):
            match = MACRO_ROLE.match(instance)
            if not match:
                fail(f"macro {instance} has no slot in the floorplan")
            key = (match.group(1), match.group(2))
            if key in macro_size:
                fail(f"two macros for reader {key[0]} {key[1]}")
            macro_size[key] = (nm(master.width), nm(master.height))
            macro_master[key] = master_name
            macro_area += area
        else:
            cell_area += area
            cell_count += 1
    expected = {(reader, role) for reader in "ab" for role in macros["order"]}
    if set(macro_size) != expected:
        fail(f"macros missing from the netlist: {sorted(expected - set(macro_size))}")

    # Outline: a die of the given aspect whose core holds the area at the
    # target, or the die fixed at RTL freeze, which must still hold it
    site_width, row_height = (nm(v) for v in library.sites[outline["site"]])
    margin_x = outline["margin_sites"] * site_width
    margin_y = outline["margin_rows"] * row_height
    if "die_um" in outline:
        die_width, die_height = (nm(v) for v in outline["die_um"])
        core_width = die_width - 2 * margin_x
        core_height = die_height - 2 * margin_y
        rows = core_height // row_height
        if core_width % site_width or core_height % row_height or rows % 2:
            fail(f"fixed die {outline['die_um']} leaves no whole sites or no even row count inside the margins")
    else:
        core_needed = (cell_area + macro_area) / outline["utilisation"]
        aspect = outline["aspect"]
        b = 2 * aspect * margin_y + 2 * margin_x
        c = 4 * margin_x * margin_y - core_needed
        die_height = (b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
        rows = 2 * round((die_height - 2 * margin_y) / row_height / 2)
        core_height = rows * row_height
        core_width = round(core_needed / core_height / site_width) * site_width
        die_width = core_width + 2 * margin_x
        die_height = core_height + 2 * margin_y
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    utilisation = (cell_area + macro_area) / (core_width * core_height)
    if abs(utilisation - outline["utilisation"]) > outline["tolerance"]:
        fail(f"utilisation {100 * utilisation:.2f}% is not within {100 * outline['tolerance']:.0f} points"
             f" of {100 * outline['utilisation']:.0f}%")
    centre_y = die_height // 2

    # Macro pins: each centre on a track of the pin layer, and midway between
    # two tracks of the layer above
    tracks = read_tracks(args.tracks)
    pin_layer, access_layer = macros["pin_layer"], macros["access_layer"]
    pin_offset, pin_pitch = tracks[pin_layer]["-y_offset"], tracks[pin_layer]["-y_pitch"]
    access_offset, access_pitch = tracks[access_layer]["-x_offset"], tracks[access_layer]["-x_pitch"]

    def track_distance(centres):
        return min(min(r, access_pitch - r) for r in ((cx - access_offset) % access_pitch for cx, _ in centres))

    def on_tracks_y(centres):
        return all((cy - pin_offset) % pin_pitch == 0 for _, cy in centres)

    # Macro rows: west to east, ending east_margin short of the core edge
    gaps = [macros["channel_um"], macros["back_gap_um"], macros["channel_um"], macros["delay_gap_um"]]
    halo = nm(macros["halo_um"])
    slots = []
    for reader in "ab":
        widths = [macro_size[(reader, role)][0] for role in macros["order"]]
        length = sum(widths) + sum(nm(g) for g in gaps)
        x = max(core[2] - nm(macros["east_margin_um"]) - length, nm(pins["band_um"]))
        x = core[0] + -(-(x - core[0]) // site_width) * site_width
        for index, role in enumerate(macros["order"]):
            width, height = macro_size[(reader, role)]
            orient = macros["orientation"][role][0 if reader == "a" else 1]
            boxes = signal_pin_boxes(args.lef, macro_master[(reader, role)])
            if not [box for box in boxes if box[0] == pin_layer]:
                fail(f"{macro_master[(reader, role)]} has no signal pin on {pin_layer}")
            sites = math.lcm(site_width, access_pitch) // site_width
            shifted = [x + k * site_width for k in range(-(sites // 2), sites)
                       if x + k * site_width >= nm(pins["band_um"])][:sites]
            distances = [track_distance(pin_centres(boxes, pin_layer, orient, place, 0, width, height))
                         for place in shifted]
            distance = max(distances)
            x = shifted[distances.index(distance)]
            if distance < nm(macros["access_distance_um"]):
                fail(f"no site puts the pins of reader {reader} {role} far enough from {access_layer} tracks")
            y = core[3] - height if reader == "a" else core[1]
            step = -1 if reader == "a" else 1
            for _ in range(pin_pitch):
                if on_tracks_y(pin_centres(boxes, pin_layer, orient, x, y, width, height)):
                    break
                y += step
            else:
                fail(f"the pins of reader {reader} {role} share no {pin_layer} track grid")
            slots.append({"reader": reader, "role": role, "orient": orient, "x": x, "y": y,
                          "width": width, "height": height})
            if index < len(gaps):
                x += width + nm(gaps[index])
                x = core[0] + -(-(x - core[0]) // site_width) * site_width
    east_margin = core[2] - max(s["x"] + s["width"] for s in slots)
    if east_margin < nm(macros["east_margin_min_um"]):
        fail(f"the macro rows leave {um(east_margin)} um at the east edge, under the"
             f" {macros['east_margin_min_um']} um that the east pins need")
    tallest = max(height for _, height in macro_size.values())
    if 2 * (tallest + halo) >= core_height:
        fail("the two macro rows meet in the centre band")

    # Pins: centres on the routing tracks, widths from the LEF
    length = nm(pins["length_um"])
    placed = []

    def add(name, edge, along):
        layer = pins[f"{edge}_layer"]
        width = nm(library.layers[layer]["width"])
        axis = "y" if edge in ("west", "east") else "x"
        offset, pitch = tracks[layer][f"-{axis}_offset"], tracks[layer][f"-{axis}_pitch"]
        along = offset + round((along - offset) / pitch) * pitch
        if edge == "west":
            placed.append((name, layer, length // 2, along, length, width))
        elif edge == "east":
            placed.append((name, layer, die_width - length // 2, along, length, width))
        elif edge == "north":
            placed.append((name, layer, along, die_height - length // 2, width, length))
        else:
            placed.append((name, layer, along, length // 2, width, length))

    def track_pitch(edge, wanted):
        pitch = nm(library.layers[pins[f"{edge}_layer"]]["pitch"])
        return max(1, nm(wanted) // pitch) * pitch

    # West: samples of reader A north of the centre, B mirrored south
    pitch = track_pitch("west", pins["side_pitch_um"])
    first = nm(pins["centre_gap_um"])
    for bit, name in enumerate(bus_bits("adc_a_data", 32)):
        add(name, "west", centre_y + first + bit * pitch)
    for bit, name in enumerate(bus_bits("adc_b_data", 32)):
        add(name, "west", centre_y - first - bit * pitch)

    # West centre: clocks, resets and scan enable, clk on the centre line
    pitch = track_pitch("west", pins["control_pitch_um"])
    for offset, name in zip((2, 1, 0, -1, -2), ("reg_rst_n", "reg_clk", "clk", "rst_n", "scan_en")):
        add(name, "west", centre_y + offset * pitch)

    # East: decisions and samples out of each reader in its half, from the
    # centre line outward beside the margin east of the macro rows
    names = {reader: bus_bits(f"dec_{reader}_bits", 4) + bus_bits(f"out_{reader}_erase", 4)
             + bus_bits(f"out_{reader}_data", 40) for reader in "ab"}
    east_pitch = track_pitch("east", pins["east_pitch_um"])
    east_span = (len(names["a"]) + 1) * east_pitch
    if east_span > centre_y - core[1] - nm(pins["east_end_um"]):
        fail(f"{len(names['a'])} east pins at {um(east_pitch)} um do not fit in half of the east edge")
    add("out_valid", "east", centre_y + east_pitch)
    add("dec_valid", "east", centre_y - east_pitch)
    for reader, sign in (("a", 1), ("b", -1)):
        for index, name in enumerate(names[reader]):
            add(name, "east", centre_y + sign * (2 + index) * east_pitch)

    # North and south: chain and scan twins at equal offsets in the west band
    chain = (["req", "write"] + [f"hop[{b}]" for b in range(2)] + [f"addr[{b}]" for b in range(10)]
             + [f"wdata[{b}]" for b in range(32)] + ["ack", "err"] + [f"rdata[{b}]" for b in range(32)])
    twins = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(settings["scan"]["chains"])]
    twins += [(f"rn_{name}", f"rs_{name}") for name in chain]
    span = nm(pins["band_um"]) - nm(pins["band_start_um"])
    pitch = nm(library.layers[pins["north_layer"]]["pitch"])
    pitch = (span // (len(twins) - 1)) // pitch * pitch
    for index, (north, south) in enumerate(twins):
        x = nm(pins["band_start_um"]) + index * pitch
        add(north, "north", x)
        add(south, "south", x)

    # Tcl for the flow
    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/plan_floorplan.py from the synthesized netlist\n")
        tcl.write(f"set plan_die_area      {{0 0 {um(die_width)} {um(die_height)}}}\n")
        tcl.write(f"set plan_core_area     {{{' '.join(um(v) for v in core)}}}\n")
        tcl.write(f"set plan_site          {outline['site']}\n")
        layers = settings["layers"]
        tcl.write(f"set plan_signal_layers {layers['signal_bottom']}-{layers['signal_top']}\n")
        tcl.write(f"set plan_clock_layers  {layers['clock_bottom']}-{layers['clock_top']}\n")
        tcl.write(f"set plan_macro_halo    {macros['halo_um']}\n")
        tcl.write("set plan_macro_slots {\n")
        for slot in slots:
            tcl.write(f"    {{{slot['reader']} {slot['role']} {DEF_TO_OPENROAD[slot['orient']]}"
                      f" {um(slot['x'])} {um(slot['y'])}}}\n")
        tcl.write("}\n")
        tcl.write("set plan_pins {\n")
        for name, layer, x, y, width, height in placed:
            tcl.write(f"    {{{{{name}}} {layer} {um(x)} {um(y)} {um(width)} {um(height)}}}\n")
        tcl.write("}\n")

    record = {
        "cells": cell_count,
        "cell_area_um2": cell_area / 1e6,
        "macro_area_um2": macro_area / 1e6,
        "die_um": [die_width / 1000, die_height / 1000],
        "core_um": [v / 1000 for v in core],
        "core_area_um2": core_width * core_height / 1e6,
        "utilisation": utilisation,
        "aspect": die_width / die_height,
        "slots": [{**s, "x": s["x"] / 1000, "y": s["y"] / 1000} for s in slots],
    }
    json.dump(record, open(args.json, "w"), indent=2)
    print(f"cells {cell_count}, cell area {cell_area / 1e6:.1f} um2, macro area {macro_area / 1e6:.1f} um2")
    print(f"east pins of a reader reach {east_span / 1000:.3f} um from the centre line at a pitch of"
          f" {east_pitch / 1000:.3f} um, beside an east margin of {east_margin / 1000:.3f} um")
    print(f"die {die_width / 1000:.3f} x {die_height / 1000:.3f} um, core {core_width / 1000:.3f} x "
          f"{core_height / 1000:.3f} um, utilisation {100 * utilisation:.2f}%, aspect {die_width / die_height:.3f}")


if __name__ == "__main__":
    main()
