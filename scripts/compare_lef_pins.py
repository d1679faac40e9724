#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_lef_pins.py : outline and pins of two abstracts match
# ---------------------------------------------------------------------------
import argparse
import collections
import decimal
import pathlib
import re
import sys

# Statements outside the macro that carry nothing to compare
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE"}

# Macro statements compared word for word
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}

EDGES = ("west", "east", "south", "north")
SHOWN = 10


class LefError(Exception):
    pass


class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.statements = {}
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []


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


def number(line, word):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise LefError(f"line {line}: {word} is not a number") from None


# Numbers compare by value, so that 0 and 0.000 are equal
def normal(line, words):
    return tuple(number(line, word) if re.fullmatch(r"-?[0-9.]+", word) else word for word in words)


def rectangle(line, words):
    values = words[1:]
    mask = None
    if values[:1] == ["MASK"]:
        mask = values[1]
        values = values[2:]
    if len(values) != 4:
        raise LefError(f"line {line}: unreadable RECT")
    x0, y0, x1, y1 = (number(line, value) for value in values)
    return mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_abstract(path):
    abstract = Abstract(path)
    macros = 0
    pin = None
    port = None
    layer = None
    section = "library"
    for line, words in statements(pathlib.Path(path).read_text()):
        key = words[0]
        if section == "library":
            if key == "MACRO":
                macros += 1
                abstract.name = words[1]
                section = "macro"
            elif key == "END" and words[1:] in (["LIBRARY"], ["UNITS"]):
                continue
            elif key not in HEADER:
                raise LefError(f"line {line}: unexpected statement {key} outside the macro")

        elif section == "macro":
            if key in MACRO_STATEMENTS:
                if key in abstract.statements:
                    raise LefError(f"line {line}: second {key} in the macro")
                abstract.statements[key] = normal(line, words[1:])
                if key == "SIZE" and (len(words) != 4 or words[2] != "BY" or not all(
                        isinstance(value, decimal.Decimal) for value in abstract.statements[key][::2])):
                    raise LefError(f"line {line}: unreadable SIZE")
            elif key == "PIN":
                if len(words) != 2 or words[1] in abstract.pins:
                    raise LefError(f"line {line}: unreadable or repeated PIN {' '.join(words[1:])}")
                pin = words[1]
                abstract.pins[pin] = Pin()
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and words[1:] == [abstract.name]:
                section = "library"
            else:
                raise LefError(f"line {line}: unexpected statement {' '.join(words)} in the macro")

        elif section == "pin":
            entry = abstract.pins[pin]
            if key in ("DIRECTION", "USE", "SHAPE"):
                attribute = key.lower()
                if getattr(entry, attribute) is not None:
                    raise LefError(f"line {line}: second {key} in pin {pin}")
                setattr(entry, attribute, " ".join(words[1:]))
            elif key == "PORT":
                port = []
                entry.ports.append(port)
                layer = None
                section = "port"
            elif key.startswith("ANTENNA"):
                # Antenna areas follow the cells behind the pin, which a new
                # build may change. They are no part of the abutment.
                continue
            elif key == "END" and words[1:] == [pin]:
                pin = None
                section = "macro"
            else:
                raise LefError(f"line {line}: unexpected statement {' '.join(words)} in pin {pin}")

        elif section == "port":
            if key == "LAYER":
                layer = " ".join(words[1:])
            elif key == "RECT":
                if layer is None:
                    raise LefError(f"line {line}: RECT before any LAYER in pin {pin}")
                mask, rect = rectangle(line, words)
                port.append((layer if mask is None else f"{layer} MASK {mask}", rect))
            elif key == "END" and len(words) == 1:
                section = "pin"
            else:
                raise LefError(f"line {line}: unexpected statement {' '.join(words)} in a port of pin {pin}")

        # Obstructions are read past, but only as layers and rectangles
        elif section == "obs":
            if key == "END" and len(words) == 1:
                section = "macro"
            elif key == "RECT":
                rectangle(line, words)
            elif key != "LAYER":
                raise LefError(f"line {line}: unexpected statement {' '.join(words)} in the obstructions")

    if section != "library":
        raise LefError(f"the file ends inside the {section} section" + (f" of pin {pin}" if pin else ""))
    if macros != 1 or "SIZE" not in abstract.statements:
        raise LefError(f"expected one MACRO with a SIZE, found {macros}")
    if not abstract.pins:
        raise LefError(f"macro {abstract.name} holds no pins")
    for name, entry in abstract.pins.items():
        if entry.direction is None or entry.use is None:
            raise LefError(f"pin {name} has no DIRECTION or no USE")
    return abstract


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------
def size(abstract):
    width, _, height = abstract.statements["SIZE"]
    return width, height


def text(value):
    return format(value.normalize(), "f")


def describe(shape, abstract):
    layer, (x0, y0, x1, y1) = shape
    width, height = size(abstract)
    touched = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
    edge = next((edge for edge in EDGES if touched[edge]), None)
    rect = " ".join(text(value) for value in (x0, y0, x1, y1))
    if edge is None:
        return f"{layer} rect {rect} (on no edge)"
    offset, across = (y0, y1 - y0) if edge in ("west", "east") else (x0, x1 - x0)
    return f"{layer} rect {rect} ({edge} edge at {text(offset)}, {text(across)} wide)"


def compare_shapes(name, reference, candidate, reference_pin, candidate_pin):
    lines = []
    reference_ports = sorted(tuple(sorted(port)) for port in reference_pin.ports)
    candidate_ports = sorted(tuple(sorted(port)) for port in candidate_pin.ports)
    if reference_ports == candidate_ports:
        return lines
    if len(reference_ports) != len(candidate_ports):
        lines.append(f"ports: {name} {len(reference_ports)} vs {len(candidate_ports)}")

    reference_shapes = collections.Counter(shape for port in reference_ports for shape in port)
    candidate_shapes = collections.Counter(shape for port in candidate_ports for shape in port)
    lost = sorted((reference_shapes - candidate_shapes).elements())
    added = sorted((candidate_shapes - reference_shapes).elements())
    if not lost and not added:
        lines.append(f"ports: {name} the same shapes are grouped into other ports")

    # Equal counts are paired in order, so that a single moved shape reads as one line
    if len(lost) == len(added):
        for old, new in zip(lost, added):
            old_rect, new_rect = old[1], new[1]
            same_size = (old_rect[2] - old_rect[0], old_rect[3] - old_rect[1]) == \
                (new_rect[2] - new_rect[0], new_rect[3] - new_rect[1])
            kind = "layer" if old[0] != new[0] else "moved" if same_size else "resized"
            lines.append(f"{kind}: {name} {describe(old, reference)} vs {describe(new, candidate)}")
        return lines

    for shape in lost:
        lines.append(f"lost: {name} {describe(shape, reference)}")
    for shape in added:
        lines.append(f"added: {name} {describe(shape, candidate)}")
    return lines


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(reference, candidate):
    differences = {}

    if reference.name != candidate.name:
        differences["MACRO"] = [f"macro: {reference.name} vs {candidate.name}"]
    for key in sorted(set(reference.statements) | set(candidate.statements)):
        old = reference.statements.get(key)
        new = candidate.statements.get(key)
        if old != new:
            shown = [" ".join(text(word) if isinstance(word, decimal.Decimal) else word for word in words)
                     if words is not None else "absent" for words in (old, new)]
            differences[key] = [f"{key.lower()}: {shown[0]} vs {shown[1]}"]

    for name in sorted(set(reference.pins) - set(candidate.pins), key=natural):
        differences[name] = [f"missing: {name} is a pin of the reference only"]
    for name in sorted(set(candidate.pins) - set(reference.pins), key=natural):
        differences[name] = [f"extra: {name} is a pin of the candidate only"]

    for name in sorted(set(reference.pins) & set(candidate.pins), key=natural):
        old = reference.pins[name]
        new = candidate.pins[name]
        lines = [f"{attribute}: {name} {getattr(old, attribute)} vs {getattr(new, attribute)}"
                 for attribute in ("direction", "use", "shape")
                 if getattr(old, attribute) != getattr(new, attribute)]
        lines += compare_shapes(name, reference, candidate, old, new)
        if lines:
            differences[name] = lines
    return differences


# Bus bits in numeric order
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def counts(abstract):
    supplies = sum(1 for pin in abstract.pins.values() if pin.use in ("POWER", "GROUND"))
    shapes = sum(len(port) for pin in abstract.pins.values() for port in pin.ports)
    return len(abstract.pins) - supplies, supplies, shapes


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("--reference", required=True, help="abstract of the released part")
    parser.add_argument("--candidate", required=True, help="abstract that must drop into its place")
    args = parser.parse_args()

    abstracts = []
    for path in (args.reference, args.candidate):
        try:
            abstracts.append(read_abstract(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"compare_lef_pins: FAILED, {path} could not be read: {error}")
            sys.exit(2)
    reference, candidate = abstracts

    differences = compare(reference, candidate)
    for key in sorted(differences, key=natural):
        for line in differences[key]:
            print(line)
    if differences:
        print()

    # Summary
    for role, abstract in (("reference", reference), ("candidate", candidate)):
        signals, supplies, shapes = counts(abstract)
        width, height = size(abstract)
        print(f"{role:<10} {abstract.path}: {abstract.name} {text(width)} by {text(height)}, "
              f"{signals} signal pins, {supplies} supply pins, {shapes} pin shapes")
    lines = sum(len(found) for found in differences.values())
    print(f"differences: {lines}, in {len(differences)} pins or macro statements")

    if differences:
        names = sorted(differences, key=natural)
        shown = ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
        print(f"compare_lef_pins: FAILED {shown}")
        sys.exit(1)
    signals, supplies, shapes = counts(reference)
    print(f"compare_lef_pins: PASS {signals + supplies} pins, {shapes} shapes")


if __name__ == "__main__":
    main()
