#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reduce_shared_inputs.py : smaller cells where one net drives two inputs
# ---------------------------------------------------------------------------
# A cell whose inputs share a net computes a function of fewer inputs. Where
# the kit has a cell of that function with the same flavour and drive, the
# instance is remapped onto it, so that the net enters it on one pin. The
# function of every remap is proved by truth table from the Liberty functions
# before it is written. With --ports only cells whose shared net is one of the
# module's input ports are remapped: the kit's AO32x1 is smaller than its
# AO22x1, so synthesis uses it with two pins on one net by choice.
import argparse
import collections
import fnmatch
import gzip
import itertools
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MASTER_NAME = re.compile(r"^(\w+?)x(\w+?)(_ASAP7_\w+)$")


# Liberty cells
def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{" % keyword, text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"reduce_shared_inputs: unclosed {keyword} group {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            inputs, outputs = [], []
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin)
                elif direction and direction.group(1) == "output" and function:
                    outputs.append((pin, function.group(1)))
            if len(outputs) == 1 and inputs and area:
                cells[name] = {"inputs": inputs, "output": outputs[0][0],
                               "table": truth_table(outputs[0][1], inputs),
                               "area": float(area.group(1))}
    return cells


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\^", " != ", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= set(inputs):
        sys.exit(f"reduce_shared_inputs: function {function!r} names pins {sorted(names - set(inputs))}")
    code = compile(expression.strip(), function, "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: bool(row >> bit & 1) for bit, pin in enumerate(inputs)}
        if eval(code, {}, values):
            table |= 1 << row
    return table


def merged_table(cell, classes):
    # classes[i] is the index of the distinct net on input i
    width = max(classes) + 1
    table = 0
    for row in range(1 << width):
        full = sum(1 << bit for bit, net in enumerate(classes) if row >> net & 1)
        if cell["table"] >> full & 1:
            table |= 1 << row
    return table, width


def permuted_table(cell, order):
    # order[j] is the distinct net on the candidate's input j
    width = len(order)
    table = 0
    for row in range(1 << width):
        full = sum(1 << bit for bit, net in enumerate(order) if row >> net & 1)
        if cell["table"] >> full & 1:
            table |= 1 << row
    return table


# Reduced form of a master whose inputs share nets as in classes
def find_reduction(master, classes, cells, dont_use, memo):
    key = (master, classes)
    if key in memo:
        return memo[key]
    memo[key] = None
    parts = MASTER_NAME.match(master)
    if parts is None:
        return None
    table, width = merged_table(cells[master], classes)
    best = None
    for name, cell in cells.items():
        other = MASTER_NAME.match(name)
        if other is None or other.group(2) != parts.group(2) or other.group(3) != parts.group(3):
            continue
        if len(cell["inputs"]) != width:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        for order in itertools.permutations(range(width)):
            if permuted_table(cell, order) == table:
                if best is None or cell["area"] < best[1]["area"]:
                    best = (name, cell, order)
                break
    memo[key] = best
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--ports", action="store_true")
    args = parser.parse_args()

    cells = read_cells(args.lib)
    text = open(args.netlist).read()
    memo = {}
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if header is None:
        sys.exit("reduce_shared_inputs: no module")
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", header.group(2), re.M):
        _, high, low, name = declaration.groups()
        if high is None:
            inputs.add(name)
        else:
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            inputs.update(f"{name}[{bit}]" for bit in bits)
    if not inputs:
        sys.exit("reduce_shared_inputs: no input ports read")
    remapped = collections.Counter()
    kept = collections.Counter()
    area_added = 0.0
    elsewhere = 0
    pieces, position = [], 0

    for match in INSTANCE.finditer(text):
        indent, master, instance, body = match.groups()
        if master not in cells:
            continue
        connections = CONNECTION.findall(body)
        if CONNECTION.sub("", body).strip(" \t\n,"):
            sys.exit(f"reduce_shared_inputs: unparsed connections of {instance.strip()}")
        pins = dict(connections)
        cell = cells[master]
        if set(pins) != set(cell["inputs"]) | {cell["output"]}:
            sys.exit(f"reduce_shared_inputs: {instance.strip()} pins {sorted(pins)} differ from {master}")
        nets = [pins[pin].strip() for pin in cell["inputs"]]
        if len(set(nets)) == len(nets):
            continue
        distinct = list(dict.fromkeys(nets))
        if args.ports and not any(nets.count(net) > 1 and net in inputs for net in distinct):
            elsewhere += 1
            continue
        classes = tuple(distinct.index(net) for net in nets)
        shared = ",".join("=".join(p for p, n in zip(cell["inputs"], nets) if n == net)
                          for net in distinct if nets.count(net) > 1)
        reduction = find_reduction(master, classes, cells, args.dont_use, memo)
        if reduction is None:
            kept[(master, shared)] += 1
            continue
        name, target, order = reduction
        lines = [f"{indent}{name} {instance.strip()} ("]
        lines.append(f"{indent}  .{target['output']}({pins[cell['output']].strip()}),")
        for index, pin in enumerate(target["inputs"]):
            net = distinct[order[index]]
            end = "," if index < len(target["inputs"]) - 1 else ""
            lines.append(f"{indent}  .{pin}({net}{' ' if net.startswith(chr(92)) else ''}){end}")
        lines.append(f"{indent});")
        pieces.append(text[position:match.start()])
        pieces.append("\n".join(lines))
        position = match.end()
        remapped[(master, shared, name)] += 1
        area_added += target["area"] - cell["area"]

    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))

    with open(args.report, "w") as report:
        report.write("Cells remapped where inputs share a net\n")
        report.write(f"{'From':<24} {'Shared':<16} {'To':<24} {'Count':>6}\n")
        for (master, shared, name), count in sorted(remapped.items()):
            report.write(f"{master:<24} {shared:<16} {name:<24} {count:>6}\n")
        report.write(f"remapped {sum(remapped.values())} cells, area {area_added:+.3f} um2\n\n")
        report.write("Cells kept" + (" of the ports" if args.ports else "") + ", with no reduced form of their flavour and drive\n")
        report.write(f"{'Master':<24} {'Shared':<24} {'Count':>6}\n")
        for (master, shared), count in sorted(kept.items()):
            report.write(f"{master:<24} {shared:<24} {count:>6}\n")
        report.write(f"kept {sum(kept.values())} cells\n")
        if args.ports:
            report.write(f"left {elsewhere} cells whose shared nets are internal\n")
    print(f"reduce_shared_inputs: remapped {sum(remapped.values())} cells, kept {sum(kept.values())}")


if __name__ == "__main__":
    main()
