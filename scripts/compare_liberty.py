#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_liberty.py : Liberty model arcs against routed port timing
# ---------------------------------------------------------------------------
import argparse
import bisect
import re
import sys
from pathlib import Path

ABSOLUTE_PS = 5.0
RELATIVE = 0.02

CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TYPES = {"rising_edge"}

# Arcs that no port path of the routed timing can confirm. Any other kind
# that the model holds fails the case, since nothing accounts for it.
NOT_COMPARED = {
    "min_pulse_width": "high and low time limits of the clock pin, which no port path holds",
    "minimum_period": "least period of the clock pin, which no port path holds",
    "min_clock_tree_path": "insertion delay from the clock pin to the registers, which no port path holds alone",
    "max_clock_tree_path": "insertion delay from the clock pin to the registers, which no port path holds alone",
}


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ParseError(f"unreadable Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment or match.group(4):
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def read_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "symbol" and value == "}":
            stack.pop()
            index += 1
            if not stack:
                raise ParseError("unbalanced braces in Liberty")
            continue
        if kind == "symbol" and value == ";":
            index += 1
            continue
        name = value
        follow = stream[index + 1] if index + 1 < len(stream) else ("symbol", ";")
        if follow == ("symbol", ":"):
            end = index + 2
            parts = []
            while end < len(stream) and stream[end] != ("symbol", ";") and stream[end][0] != "symbol":
                parts.append(stream[end][1])
                end += 1
            stack[-1].attributes[name] = " ".join(parts)
            index = end
        elif follow == ("symbol", "("):
            end = index + 2
            args = []
            while stream[end] != ("symbol", ")"):
                if stream[end] != ("symbol", ","):
                    args.append(stream[end][1])
                end += 1
            end += 1
            if end < len(stream) and stream[end] == ("symbol", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                index = end
        else:
            raise ParseError(f"unexpected Liberty token {name!r}")
    if len(stack) != 1:
        raise ParseError("unbalanced braces in Liberty")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def lookup(self, point):
        if not self.axes:
            return self.values[0][0]
        x = point[self.variables[0]]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], [row[0] for row in self.values], x)
        y = point[self.variables[1]]
        column = [interpolate(self.axes[1], row, y) for row in self.values]
        return interpolate(self.axes[0], column, x)


# Linear between the two nearest points, and beyond the ends along the last
# segment, as an STA tool reads a table.
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def make_table(group, templates):
    template_name = group.args[0] if group.args else "scalar"
    values = [numbers(row) for row in sum(group.attributes.get("values", []), [])]
    if template_name == "scalar":
        return Table([], [], values)
    if template_name not in templates:
        raise ParseError(f"table template {template_name} is not defined")
    variables, axes = templates[template_name]
    axes = list(axes)
    for number, key in enumerate(("index_1", "index_2")):
        if key in group.attributes:
            axes[number] = numbers(group.attributes[key][0][0])
    if len(axes) == 1:
        values = [[value] for value in values[0]]
    if len(values) != len(axes[0]) or any(len(row) != (len(axes[1]) if len(axes) > 1 else 1) for row in values):
        raise ParseError(f"table of template {template_name} does not match its axes")
    return Table(variables, axes, values)


def model_arcs(library):
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError(f"time unit {library.attributes.get('time_unit')} is not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ParseError("capacitive load unit is not 1fF")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
        axes = [numbers(template.attributes[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, axes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ParseError(f"expected one cell, found {len(cells)}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    skipped = {}
    for pin in pins:
        name = pin.args[0]
        if not pin.find("timing"):
            skipped.setdefault("no arc", []).append(name)
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if timing_type in CONSTRAINT_TYPES:
                kind = CONSTRAINT_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in DELAY_TYPES:
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                skipped.setdefault(timing_type, []).append(name if clock in ("", name) else f"{name} by {clock}")
                continue
            if not any(timing.find(table_kind) for table_kind in tables.values()):
                raise ParseError(f"{name} {timing_type} has no tables")
            for edge, table_kind in tables.items():
                found = timing.find(table_kind)
                if not found:
                    continue
                if len(found) != 1:
                    raise ParseError(f"{name} {timing_type} has {len(found)} {table_kind} tables")
                key = (kind, name, edge, clock)
                if key in arcs:
                    raise ParseError(f"arc {' '.join(key)} is written twice")
                arcs[key] = make_table(found[0], templates)
    return arcs, skipped


# ---------------------------------------------------------------------------
# Routed timing report
# ---------------------------------------------------------------------------
class Point:
    def __init__(self, slew, delay, time, description):
        self.slew = slew
        self.delay = delay
        self.time = time
        self.description = description


# Numbers stand right-aligned in the columns Cap, Slew, Delay and Time, but a
# wide one can push the rest to the right, so they are taken in order from the
# Time column leftwards.
COLUMNS = ("Time", "Delay", "Slew", "Cap")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def read_point(line):
    fields = line.split()
    count = 0
    while count < len(fields) and NUMBER.fullmatch(fields[count]):
        count += 1
    if count == 0 or count > len(COLUMNS):
        return None
    values = dict(zip(COLUMNS, reversed([float(field) for field in fields[:count]])))
    description = " ".join(fields[count:])
    return Point(values.get("Slew"), values.get("Delay"), values["Time"], description)


def parse_path(lines, kind, port):
    header = next((line for line in lines if line.split() == ["Cap", "Slew", "Delay", "Time", "Description"]), None)
    if header is None:
        raise ParseError(f"{kind} {port}: no path table")
    start = lines.index(header) + 2
    source, target = [], []
    current = source
    for line in lines[start:]:
        if line.startswith("-----"):
            break
        point = read_point(line)
        if point is None:
            continue
        if point.description == "data arrival time":
            current = target
            source.append(point)
            continue
        current.append(point)
    if current is not target or not target:
        raise ParseError(f"{kind} {port}: path without a clock side")

    def one(points, pattern, what):
        found = [point for point in points if re.fullmatch(pattern, point.description)]
        if not found:
            raise ParseError(f"{kind} {port}: no {what} in the path")
        return found[0]

    escaped = re.escape(port)
    if kind in ("setup", "hold"):
        data_port = one(source, rf"[\^v] {escaped} \(in\)", "data port")
        arrival = one(source, r"data arrival time", "data arrival").time
        clock_port = one(target, r"[\^v] \S+ \(in\)", "clock port")
        required = one(target, r"data required time", "data required time").time
        uncertainty = [point.delay for point in target if point.description == "clock uncertainty"]
        internal = required - (uncertainty[0] if uncertainty else 0.0)
        if kind == "setup":
            value = clock_port.time - (data_port.time + internal - arrival)
        else:
            value = data_port.time - (arrival - internal) - clock_port.time
        return value, {"clock": clock_port.slew, "data": data_port.slew}
    clock_port = one(source, r"[\^v] \S+ \(in\)", "clock port")
    output = one(source, rf"[\^v] {escaped} \(out\)", "output port")
    return output.time - clock_port.time, {"clock": clock_port.slew}


def read_reference(path):
    blocks = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("PORT_PATH "):
            fields = line.split()
            if len(fields) != 5:
                raise ParseError(f"unreadable line {line!r}")
            current = tuple(fields[1:])
            blocks[current] = []
        elif current is not None:
            blocks[current].append(line)
    if not blocks:
        raise ParseError(f"{path}: no port paths")
    paths = {}
    for key, lines in blocks.items():
        if any("No paths found" in line for line in lines):
            continue
        paths[key] = parse_path(lines, key[0], key[1])
    unpathed = {key[1] for key in blocks} - {key[1] for key in paths}
    return paths, len(blocks), unpathed


# ---------------------------------------------------------------------------
# Constraints read from the SDC
# ---------------------------------------------------------------------------
def sdc_text(path):
    text = Path(path).read_text()
    for sourced in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        if Path(sourced).exists() and sourced.endswith(".sdc"):
            text += "\n" + sdc_text(sourced)
    return text


def sdc_conditions(path):
    text = sdc_text(path)
    derate = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M):
        if side in derate:
            raise ParseError(f"{path}: two design-wide {side} cell derates")
        derate[side] = float(value)
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s", text, re.M)
    if set(derate) != {"early", "late"} or len(loads) != 1:
        raise ParseError(f"{path}: expected one early and one late cell derate and one set_load")
    return derate, float(loads[0])


# Names on the SDC's set_case_analysis lines, for the report only
def held_names(path):
    names = set()
    for line in re.findall(r"^\s*set_case_analysis\s+(.*)$", sdc_text(path), re.M):
        names.update(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", line))
    return names


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(liberty, reference, sdc, label):
    arcs, skipped = model_arcs(read_liberty(liberty))
    paths, reports, unpathed = read_reference(reference)
    derate, load = sdc_conditions(sdc)
    rows = []
    missing = []
    for key, table in sorted(arcs.items()):
        kind, port, edge, clock = key
        if key not in paths:
            missing.append(f"model arc without a routed path: {' '.join(key)}")
            continue
        routed, slews = paths[key]
        if kind in ("setup", "hold"):
            point = {"related_pin_transition": slews["clock"], "constrained_pin_transition": slews["data"]}
            modelled = table.lookup(point)
        else:
            # The model holds clock-to-output delays without the on-chip
            # variation derate, which an STA reading it applies as to any
            # cell delay, so the same derate is applied here.
            point = {"input_net_transition": slews["clock"], "related_pin_transition": slews["clock"],
                     "total_output_net_capacitance": load}
            modelled = table.lookup(point) * derate["late" if kind == "late" else "early"]
        difference = modelled - routed
        limit = max(ABSOLUTE_PS, RELATIVE * abs(routed))
        rows.append((key, modelled, routed, difference, limit))
    for key in sorted(set(paths) - set(arcs)):
        missing.append(f"routed path without a model arc: {' '.join(key)}")
    unexplained = sorted(kind for kind in skipped if kind not in NOT_COMPARED and kind != "no arc")
    for kind in unexplained:
        missing.append(f"model arcs of a kind the check does not know: {len(skipped[kind])} {kind} "
                       f"({', '.join(skipped[kind][:4])})")
    failures = [row for row in rows if abs(row[3]) > row[4]]
    passed = bool(rows) and not failures and not missing
    lines = [f"{label}: {len(rows)} arcs compared, {len(failures)} over the limit, "
             f"{len(missing)} unmatched, {'PASS' if passed else 'FAIL'}"]
    if rows:
        kinds = {}
        for row in rows:
            kinds[row[0][0]] = kinds.get(row[0][0], 0) + 1
        lines.append("  compared: " + ", ".join(f"{kinds[kind]} {kind}" for kind in ("setup", "hold", "late", "early")
                                                if kind in kinds))
        largest = max(rows, key=lambda row: abs(row[3]))
        tightest = max(rows, key=lambda row: abs(row[3]) - row[4])
        key, modelled, routed, difference, limit = largest
        lines.append(f"  largest difference {difference:+.2f} ps (limit {limit:.2f}) at {' '.join(key)}: "
                     f"model {modelled:.2f}, routed {routed:.2f}")
        key, modelled, routed, difference, limit = tightest
        lines.append(f"  least margin {limit - abs(difference):.2f} ps (difference {difference:+.2f}, limit {limit:.2f}) "
                     f"at {' '.join(key)}: model {modelled:.2f}, routed {routed:.2f}")
    lines.append(f"  derate early {derate['early']} late {derate['late']}, load {load} fF, "
                 f"{reports} routed reports, {len(paths)} with a path")
    known = [kind for kind in NOT_COMPARED if kind in skipped]
    if known:
        lines.append(f"  not compared: {sum(len(skipped[kind]) for kind in known)} model arcs without a port path")
        for kind in known:
            lines.append(f"    {len(skipped[kind])} {kind} ({', '.join(skipped[kind])}): {NOT_COMPARED[kind]}")
    if "no arc" in skipped:
        held = held_names(sdc)
        for name in skipped["no arc"]:
            reason = "held by set_case_analysis in the mode" if name in held else "no reason found in the SDC"
            routed = "no routed path either" if name in unpathed else "but the routed timing has a path"
            lines.append(f"  no arc in the model: {name} ({reason}, {routed})")
    for key, modelled, routed, difference, limit in failures:
        lines.append(f"  over: {' '.join(key)} model {modelled:.2f} routed {routed:.2f} "
                     f"difference {difference:+.2f} limit {limit:.2f}")
    lines.extend("  " + line for line in missing)
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description="Compare Liberty model arcs with routed port timing.")
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("LABEL", "LIBERTY", "REFERENCE", "SDC"))
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    passed = True
    for label, liberty, reference, sdc in options.case:
        try:
            ok, case_lines = compare(liberty, reference, sdc, label)
        except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
            ok, case_lines = False, [f"{label}: FAIL, the check could not run: {error}"]
        passed &= ok
        lines.extend(case_lines)
    lines.append(f"liberty_check: {'PASS' if passed else 'FAIL'}")
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
