#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lef.py : abstract pins on their edges, reachable past obstructions
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import SIDES  # noqa: E402
from layout_reader import read_def  # noqa: E402

# Statements that carry nothing the check needs
IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "ORIGIN", "CLASS", "SYMMETRY", "SITE",
           "DIRECTION", "SHAPE", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}


class LefError(Exception):
    pass


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = []


# ---------------------------------------------------------------------------
# Abstract reader
# ---------------------------------------------------------------------------
def statements(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0]
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def rectangle(number, words):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4:
        raise LefError(f"line {number}: unreadable RECT")
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_abstract(path):
    abstract = Abstract()
    macros = 0
    pin = None
    layer = None
    section = "library"
    for number, words in statements(pathlib.Path(path).read_text()):
        key = words[0]
        if key == "MACRO":
            macros += 1
            abstract.name = words[1]
            section = "macro"
        elif key == "SIZE" and section == "macro":
            abstract.size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif key == "PIN":
            pin = words[1]
            abstract.pins[pin] = []
            section = "pin"
        elif key == "USE" and section == "pin":
            abstract.uses[pin] = words[1]
        elif key == "PORT":
            section = "port"
            layer = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("port", "obs"):
            if layer is None:
                raise LefError(f"line {number}: RECT before any LAYER")
            shape = (layer, rectangle(number, words))
            (abstract.pins[pin] if section == "port" else abstract.obstructions).append(shape)
        elif key in ("POLYGON", "PATH", "VIA"):
            raise LefError(f"line {number}: {key} shapes are not read by this check")
        elif key == "END":
            if section == "port":
                section = "pin"
            elif section == "obs" or (section == "pin" and words[1:] == [pin]):
                section = "macro"
                pin = None
            elif section == "macro" and words[1:] == [abstract.name]:
                section = "library"
            elif words[1:] not in (["LIBRARY"], ["UNITS"]):
                raise LefError(f"line {number}: unexpected END {' '.join(words[1:])}")
        elif key in IGNORED or key in ("UNITS", "DATABASE"):
            continue
        else:
            raise LefError(f"line {number}: unexpected statement {key}")
    if macros != 1 or abstract.size is None:
        raise LefError(f"expected one MACRO with a SIZE, found {macros}")
    return abstract


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(shape, edge, size):
    x0, y0, x1, y1 = shape
    return {"west": x0 == 0, "east": x1 == size[0], "south": y0 == 0, "north": y1 == size[1]}[edge]


# The pin shape and the strip between it and the edge, across the pin's width
def access(shape, edge, size):
    x0, y0, x1, y1 = shape
    return {"west": (0, y0, x1, y1), "east": (x0, y0, size[0], y1),
            "south": (x0, 0, x1, y1), "north": (x0, y0, x1, size[1])}[edge]


def um(value):
    return f"{value / 1000:.3f}"


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check_signal(name, shapes, edge, layer, abstract):
    faults = []
    if not shapes:
        return [f"{name} has no shape"]
    strays = sorted({shape_layer for shape_layer, _ in shapes if shape_layer != layer})
    if strays:
        faults.append(f"{name} has shapes on {', '.join(strays)}, planned {layer} only")
    at_edge = [shape for shape_layer, shape in shapes if shape_layer == layer and touches(shape, edge, abstract.size)]
    if not at_edge:
        shape_layer, shape = shapes[0]
        faults.append(f"{name} does not reach the {edge} edge on {layer} "
                      f"(shape on {shape_layer} at {' '.join(um(value) for value in shape)})")
        return faults
    blocked = []
    for shape in at_edge:
        strip = access(shape, edge, abstract.size)
        blocked += [obstruction for obstruction_layer, obstruction in abstract.obstructions
                    if obstruction_layer == layer and overlap(obstruction, strip)]
    if blocked:
        first = blocked[0]
        faults.append(f"{name} is cut off from the {edge} edge by {len(blocked)} {layer} obstruction(s), "
                      f"first {' '.join(um(value) for value in first)}")
    return faults


def check_supply(name, shapes, layer, abstract):
    faults = []
    if not shapes:
        return [f"{name} has no shape"]
    strays = sorted({shape_layer for shape_layer, _ in shapes if shape_layer != layer})
    if strays:
        faults.append(f"{name} has shapes on {', '.join(strays)}, planned {layer} only")
    straps = [shape for shape_layer, shape in shapes if shape_layer == layer]
    covered = [shape for shape in straps
               if any(obstruction_layer == layer and overlap(obstruction, shape)
                      for obstruction_layer, obstruction in abstract.obstructions)]
    if covered:
        faults.append(f"{name}: {len(covered)} of its {len(straps)} {layer} straps under {layer} obstructions")
    return faults


# Bus bits in numeric order
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def supply_layer(power_script):
    found = re.findall(r"^\s*define_pdn_grid\b.*\s-pins\s+(\S+)", pathlib.Path(power_script).read_text(), re.M)
    if len(found) != 1:
        raise LefError(f"{power_script}: expected one grid with -pins, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Check the pins and obstructions of the LEF abstract.")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--settings", required=True, help="floorplan settings with the pin layers")
    parser.add_argument("--power", required=True, help="power grid script that names the supply pin layer")
    parser.add_argument("--def", dest="def_path", help="final DEF, whose ports the abstract must hold")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    try:
        abstract = read_abstract(args.lef)
        supplies = supply_layer(args.power)
        ports = set(read_def(args.def_path).pins) if args.def_path else None
    except (OSError, LefError) as error:
        print(f"check_lef: FAILED, the check could not run: {error}")
        sys.exit(1)

    faults = {}
    signals = 0
    straps = 0
    for name, shapes in abstract.pins.items():
        use = abstract.uses.get(name, "SIGNAL")
        if use in ("POWER", "GROUND"):
            straps += len(shapes)
            found = check_supply(name, shapes, supplies, abstract)
        else:
            signals += 1
            edge = next((side for pattern, side in SIDES if pattern.match(name)), None)
            if edge is None:
                found = [f"{name} has no planned edge"]
            else:
                found = check_signal(name, shapes, edge, settings["pins"][f"{edge}_layer"], abstract)
        if found:
            faults[name] = found

    if not signals or not straps:
        faults["MACRO"] = [f"the abstract holds {signals} signal pins and {straps} supply shapes"]

    # The chip's own layers stay free
    chip_layers = set(settings["layers"]["forbidden"])
    on_chip_layers = sorted({layer for layer, _ in abstract.obstructions if layer in chip_layers})
    if on_chip_layers:
        faults["OBS"] = [f"obstructions on {', '.join(on_chip_layers)}, which belong to the chip"]

    if ports is not None:
        for name in sorted(ports - set(abstract.pins)):
            faults.setdefault(name, []).append(f"{name} is a port of the layout but not a pin of the abstract")
        for name in sorted(set(abstract.pins) - ports):
            faults.setdefault(name, []).append(f"{name} is a pin of the abstract but not a port of the layout")

    names = sorted(faults, key=natural)
    for name in names:
        for fault in faults[name]:
            print(f"FAIL {fault}")
    if faults:
        shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
        print(f"check_lef: FAILED {shown}")
        sys.exit(1)
    layers = ", ".join(f"{side} {settings['pins'][side + '_layer']}" for side in ("west", "east", "north", "south"))
    print(f"check_lef: PASS {signals} signal pins touch their planned edges ({layers}) with no obstruction "
          f"between pin and edge, {straps} supply shapes on {supplies} free of {supplies} obstructions, "
          f"none on {', '.join(sorted(chip_layers))}")


if __name__ == "__main__":
    main()
