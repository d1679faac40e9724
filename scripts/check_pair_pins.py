#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pair_pins.py : seam twins and pair pins of the abutted pair
# ---------------------------------------------------------------------------
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import ROTATIONS, TWIN_PREFIXES, _statements, read_def, read_lef  # noqa: E402

SUPPLIES = ("POWER", "GROUND")
LISTED = 8


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_macro(path, name, units):
    """Size and origin, and the direction and shapes of every pin, of one LEF macro."""
    macro = None
    pin = None
    block = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if words[:2] == ["MACRO", name]:
                macro = {"size": None, "origin": (0, 0), "pins": {}}
            continue
        if block is None:
            if key == "END" and words[1:2] == [name]:
                break
            if key == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif key == "PIN":
                block = words[1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][block] = pin
            elif key == "OBS":
                block = "OBS"
            continue

        # Inside a pin, END alone closes a port; an obstruction closes on it.
        if key == "END":
            if words[1:2] == [block] or block == "OBS":
                block = None
                layer = None
            continue
        if block == "OBS":
            continue
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            x0, y0, x1, y1 = (round(float(word) * units) for word in numbers[:4])
            pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key in ("POLYGON", "PATH", "VIA"):
            raise SystemExit(f"check_pair_pins: {path} line {number}: {key} pin shapes are not read")
    if macro is None:
        raise SystemExit(f"check_pair_pins: no macro {name} in {path}")
    if macro["size"] is None:
        raise SystemExit(f"check_pair_pins: macro {name} in {path} has no SIZE")
    return macro


def numbers_after(words, index, count):
    """The next count numbers from index on, skipping brackets."""
    values = []
    while len(values) < count:
        if index >= len(words):
            raise SystemExit(f"check_pair_pins: a DEF statement ends inside a point: {' '.join(words[:4])}")
        word = words[index]
        if word not in ("(", ")"):
            values.append(word)
        index += 1
    while index < len(words) and words[index] == ")":
        index += 1
    return values, index


def read_pins(path):
    """Every pin of the DEF with its net, direction, use and absolute shapes."""
    pins = {}
    for section, words in _statements(path):
        if section != "PINS" or words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "net": None, "direction": None, "use": "SIGNAL",
               "shapes": [], "unplaced": False}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1].replace("\\", "")
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 1
                values, index = numbers_after(words, index, 4)
                ports[-1]["shapes"].append((layer, tuple(int(value) for value in values)))
                continue
            elif word in ("POLYGON", "VIA"):
                raise SystemExit(f"check_pair_pins: pin {pin['name']} has a {word} shape, which is not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                values, index = numbers_after(words, index + 1, 2)
                ports[-1]["place"] = (int(values[0]), int(values[1]), words[index])
            index += 1
        for port in ports:
            if port["place"] is None:
                pin["unplaced"] = True
                continue
            x, y, orient = port["place"]
            turn = ROTATIONS[orient]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[pin["name"]] = pin
    return pins


def read_wires(path, widths):
    """Boxes of the signal wires of every net, and the vias that a net's wiring holds."""
    wires = {}
    vias = {}
    for section, words in _statements(path):
        if section != "NETS" or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words) \
                    and words[index + 1] in widths:
                layer = words[index + 1]
                index += 2
                while index < len(words) and words[index] not in ("(", "+", "NEW"):
                    index += 2 if words[index] in ("TAPERRULE", "STYLE", "MASK") else 1
                points = []
                while index < len(words) and words[index] not in ("+", "NEW"):
                    if words[index] == "(":
                        end = words.index(")", index)
                        point = words[index + 1:end]
                        previous = points[-1] if points else (None, None, None)
                        x = previous[0] if point[0] == "*" else int(point[0])
                        y = previous[1] if point[1] == "*" else int(point[1])
                        extension = int(point[2]) if len(point) > 2 else None
                        points.append((x, y, extension))
                        index = end + 1
                    elif words[index] in ("RECT", "VIRTUAL"):
                        raise SystemExit(f"check_pair_pins: net {name} has {words[index]} wiring, which is not read")
                    else:
                        vias.setdefault(name, []).append((words[index], points[-1][:2] if points else None))
                        index += 1
                wires.setdefault(name, []).extend(segments(name, layer, points, widths[layer]))
                continue
            index += 1
    return wires, vias


def segments(net, layer, points, width):
    """Boxes of a wire's segments, each end extended by half the width unless the point gives its own."""
    half = width / 2
    boxes = []
    if len(points) == 1:
        x, y, extension = points[0]
        reach = half if extension is None else extension
        return [(layer, (x - reach, y - half, x + reach, y + half))]
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        start = half if e0 is None else e0
        end = half if e1 is None else e1
        if y0 == y1:
            low, high = (x0, start), (x1, end)
            if x1 < x0:
                low, high = high, low
            boxes.append((layer, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
        elif x0 == x1:
            low, high = (y0, start), (y1, end)
            if y1 < y0:
                low, high = high, low
            boxes.append((layer, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
        else:
            raise SystemExit(f"check_pair_pins: net {net} has a diagonal wire on {layer}")
    return boxes


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
ORIENTS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(box, component, macro):
    """A box of the macro in the pair's coordinates."""
    width, height = macro["size"]
    ox, oy = macro["origin"]
    turn = ORIENTS[component["orient"]]
    corners = [turn(box[0] + ox, box[1] + oy, width, height), turn(box[2] + ox, box[3] + oy, width, height)]
    xs = [component["x"] + corner[0] for corner in corners]
    ys = [component["y"] + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def outline(component, macro):
    return place((-macro["origin"][0], -macro["origin"][1],
                  macro["size"][0] - macro["origin"][0], macro["size"][1] - macro["origin"][1]), component, macro)


def um(value):
    return f"{value / 1000:.3f}"


def box_text(box):
    return f"({um(box[0])}, {um(box[1])}) ({um(box[2])}, {um(box[3])})"


def subtract(box, cut):
    """The parts of box outside cut."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        parts.append((x0, low, c0, high))
    if c1 < x1:
        parts.append((c1, low, x1, high))
    return parts


def covered(box, shapes):
    left = [box]
    for shape in shapes:
        left = [part for piece in left for part in subtract(piece, shape)]
    return not left


def seam_fault(north_shapes, south_shapes):
    """What keeps a north pin from meeting its south twin, or an empty string."""
    common = sorted({layer for layer, _ in north_shapes} & {layer for layer, _ in south_shapes})
    if not common:
        layers = sorted({layer for layer, _ in north_shapes}), sorted({layer for layer, _ in south_shapes})
        return f"layer {'/'.join(layers[0])} against {'/'.join(layers[1])}"
    faults = []
    for layer in common:
        for north_layer, north in north_shapes:
            for south_layer, south in south_shapes:
                if north_layer != layer or south_layer != layer:
                    continue
                if (north[0], north[2]) != (south[0], south[2]):
                    faults.append(f"x {um(north[0])} to {um(north[2])} against {um(south[0])} to {um(south[2])} um"
                                  f" on {layer}")
                elif north[1] > south[3]:
                    faults.append(f"gap of {um(north[1] - south[3])} um on {layer}")
                elif south[1] > north[3]:
                    faults.append(f"south pin above the north pin on {layer}")
                else:
                    return ""
    return ", ".join(faults)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def group_text(name, names, total):
    text = f"{name} {len(names)} of {total}"
    if len(names) <= LISTED:
        text += f" ({', '.join(sorted(names))})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the pair's DEF")
    parser.add_argument("--lef", required=True, help="the copy's hand-off LEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers' wire widths")
    parser.add_argument("--macro", default="laredo_nlc")
    parser.add_argument("--north", default="u_north")
    parser.add_argument("--south", default="u_south")
    args = parser.parse_args()

    design = read_def(args.def_path)
    units = design.units
    macro = read_macro(args.lef, args.macro, units)
    widths = {name: round(layer["width"] * units) for name, layer in read_lef([args.tech_lef]).layers.items()
              if layer.get("type") == "ROUTING" and "width" in layer}
    pins = read_pins(args.def_path)
    wires, vias = read_wires(args.def_path, widths)

    # Copies
    copies = {args.north: None, args.south: None}
    for name, component in design.components.items():
        if name in copies and component["master"] == args.macro and component["status"] in ("PLACED", "FIXED"):
            copies[name] = component
    if None in copies.values():
        missing = [name for name, component in copies.items() if component is None]
        print(f"FAIL components: no placed {args.macro} {' or '.join(missing)}")
        print("check_pair_pins: FAILED components")
        sys.exit(1)
    north, south = copies[args.north], copies[args.south]
    for name, component in copies.items():
        print(f"{name}: {component['master']} {component['status']} ({um(component['x'])}, {um(component['y'])})"
              f" {component['orient']}")
    others = sorted(set(design.components) - set(copies))
    if others:
        print(f"other components at the top, not judged here: {len(others)} ({', '.join(others[:LISTED])})")

    # Outlines: edge to edge, nothing around them
    faults = {"outline": [], "seam": [], "pins": [], "wires": []}
    north_box, south_box = outline(north, macro), outline(south, macro)
    if (north_box[0], north_box[2]) != (south_box[0], south_box[2]) or north_box[1] != south_box[3]:
        faults["outline"].append(f"u_north {box_text(north_box)} does not stand on u_south {box_text(south_box)}"
                                 f" edge to edge")
    bound = (min(north_box[0], south_box[0]), min(north_box[1], south_box[1]),
             max(north_box[2], south_box[2]), max(north_box[3], south_box[3]))
    if tuple(design.die) != bound:
        faults["outline"].append(f"die {box_text(design.die)} is not the copies' outline {box_text(bound)}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLIES}
    placed = {args.north: {}, args.south: {}}
    for instance, component in copies.items():
        for name, pin in signals.items():
            placed[instance][name] = [(layer, place(box, component, macro)) for layer, box in pin["shapes"]]

    # Which copy pins meet at the seam and which become pair pins
    seam = []
    for name in sorted(signals):
        for north_prefix, south_prefix in TWIN_PREFIXES:
            if name.startswith(south_prefix) and north_prefix + name[len(south_prefix):] in signals:
                seam.append((name, north_prefix + name[len(south_prefix):]))
    north_seam = {north_pin for north_pin, _ in seam}
    south_seam = {south_pin for _, south_pin in seam}
    wanted = {f"n_{name}" if not name.startswith(("rn_", "scan_in[")) else name: (args.north, name)
              for name in signals if name not in north_seam}
    wanted.update({f"s_{name}" if not name.startswith(("rs_", "scan_out[")) else name: (args.south, name)
                   for name in signals if name not in south_seam})
    if len(wanted) != len(signals) * 2 - len(seam) * 2:
        raise SystemExit("check_pair_pins: two copy pins map to one pair pin name")

    # Nets by copy pin
    joined = {}
    for net, connections in design.nets.items():
        for connection in connections:
            joined.setdefault(connection, []).append(net)

    # Seam twins
    for north_pin, south_pin in seam:
        nets = joined.get((args.north, north_pin), [])
        expected = sorted([(args.north, north_pin), (args.south, south_pin)])
        if len(nets) != 1 or sorted(design.nets[nets[0]]) != expected:
            found = [design.nets[net] for net in nets]
            faults["seam"].append((north_pin, f"{args.north} {north_pin} is joined by {found or 'no net'},"
                                              f" not to {args.south} {south_pin} alone"))
            continue
        fault = seam_fault(placed[args.north][north_pin], placed[args.south][south_pin])
        if fault:
            faults["seam"].append((north_pin, f"{args.north} {north_pin} and {args.south} {south_pin}: {fault}"))

    # Pair pins on their copies' pins
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLIES:
            continue
        if name not in wanted:
            faults["pins"].append((name, f"{name} is the pin of no copy"))
            continue
        instance, copy_pin = wanted[name]
        connections = design.nets.get(pin["net"], [])
        if sorted(connections) != sorted([("PIN", name), (instance, copy_pin)]):
            faults["pins"].append((name, f"{name} net {pin['net']} joins {connections}, not {instance} {copy_pin}"))
            continue
        if pin["direction"] != signals[copy_pin]["direction"]:
            faults["pins"].append((name, f"{name} is {pin['direction']}, {instance} {copy_pin} is"
                                         f" {signals[copy_pin]['direction']}"))
            continue
        own = sorted(pin["shapes"])
        copy = sorted(placed[instance][copy_pin])
        if pin["unplaced"] or own != copy:
            shown = ", ".join(f"{layer} {box_text(box)}" for layer, box in own) or "unplaced"
            target = ", ".join(f"{layer} {box_text(box)}" for layer, box in copy)
            faults["pins"].append((name, f"{name} {shown} against {instance} {copy_pin} {target}"))
    for name in sorted(set(wanted) - set(pins)):
        instance, copy_pin = wanted[name]
        faults["pins"].append((name, f"{instance} {copy_pin} has no pair pin {name}"))

    # Wires at the top lie on the shapes of their net's pins
    for net, boxes in sorted(wires.items()):
        shapes = {}
        for owner, name in design.nets.get(net, []):
            owned = pins[name]["shapes"] if owner == "PIN" and name in pins else placed.get(owner, {}).get(name, [])
            for layer, box in owned:
                shapes.setdefault(layer, []).append(box)
        outside = [(layer, box) for layer, box in boxes if not covered(box, shapes.get(layer, []))]
        if outside or net in vias:
            shown = ", ".join(f"{layer} {box_text(box)}" for layer, box in outside)
            shown += ", ".join(f"via {via}" for via, _ in vias.get(net, []))
            faults["wires"].append((net, f"net {net} has wiring off its pins: {shown}"))
    for net in sorted(set(vias) - set(wires)):
        faults["wires"].append((net, f"net {net} has vias {[via for via, _ in vias[net]]} and no wire"))

    for group in ("outline", "seam", "pins", "wires"):
        for fault in faults[group]:
            print(f"FAIL {group}: {fault if group == 'outline' else fault[1]}")

    totals = {"seam": len(seam), "pins": len(wanted), "wires": len(wires)}
    failed = []
    if faults["outline"]:
        failed.append("outline")
    for group in ("seam", "pins", "wires"):
        if faults[group]:
            names = {name for name, _ in faults[group]}
            failed.append(group_text(group, names, totals[group]))
    if failed:
        print(f"check_pair_pins: FAILED {', '.join(failed)}")
        sys.exit(1)
    print(f"check_pair_pins: PASS {len(seam)} of {len(seam)} seam twins meet on one layer at one width,"
          f" {len(wanted)} of {len(wanted)} pair pins on their copy's pin (same layer and box),"
          f" the copies abut edge to edge, {len(wires)} nets' wires lie on their pins")


if __name__ == "__main__":
    main()
