#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rs_async_cone.py : what can change a set of output ports without a clock edge
# ---------------------------------------------------------------------------
"""Reads a flat gate netlist and the Liberty of its cells and walks back from
each chosen output port. Through a combinational cell the walk takes every
input; at a flip-flop it stops on the data and clock pins but goes on through
the asynchronous set and clear pins, since those change the output without a
clock edge. The set of nets so reached is the ports' asynchronous cone.

The check passes when that cone reaches no input port and no latch, clock
gate output or other cell that changes between edges, and every flip-flop and
macro at its edge is clocked on the rising edge of the named clock port,
through buffers, an even number of inverters and clock gates. Then the ports
change only after rising edges of that clock, where static timing holds the
change. Exit 1 on a fault, 2 on an input that can't be read."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict


class Unread(Exception):
    """An input that the check can't read, which fails it."""


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}      # pin or bus name -> input, output, inout
        self.functions = {}       # output pin -> Boolean function text
        self.clock_pins = set()   # pins marked clock : true
        self.kind = "comb"        # comb, ff, latch, gate, macro
        self.clocked_on = None    # flip-flop's clock expression
        self.async_pins = set()   # flip-flop's set and clear inputs
        self.gate_clock = None    # clock gate's clock input
        self.gate_out = None      # clock gate's output


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    braces = re.compile(r"[{}]")
    while depth:
        match = braces.search(text, start)
        if not match:
            raise Unread("unbalanced braces in Liberty")
        depth += 1 if match.group() == "{" else -1
        start = match.end()
    return start


def top_groups(body, kind):
    """(name, body) of each group KIND (NAME) { } directly inside body"""
    groups = []
    scanner = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\"\)]*?)\"?\s*\)\s*\{|[{}]")
    depth = 0
    position = 0
    while True:
        match = scanner.search(body, position)
        if not match:
            return groups
        if match.group() == "{":
            depth += 1
            position = match.end()
        elif match.group() == "}":
            depth -= 1
            position = match.end()
        elif depth == 0:
            end = group_end(body, match.end())
            groups.append((match.group(1).strip(), body[match.end():end - 1]))
            position = end
        else:
            depth += 1
            position = match.end()


def expression_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unread(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        library = re.search(r"\blibrary\s*\([^)]*\)\s*\{", text)
        if not library:
            raise Unread(f"{path} holds no library group")
        body = text[library.end():group_end(text, library.end()) - 1]
        found = 0
        for name, cell_body in top_groups(body, "cell"):
            found += 1
            cell = Cell(name)
            for kind in ("pin", "bus"):
                for pin, pin_body in top_groups(cell_body, kind):
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                    if not direction:
                        raise Unread(f"{path}: {name} pin {pin} has no direction")
                    cell.directions[pin] = direction.group(1)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell.functions[pin] = function.group(1)
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clock_pins.add(pin)
                    if re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                        cell.gate_clock = pin
                    if re.search(r"\bclock_gate_out_pin\s*:\s*true", pin_body):
                        cell.gate_out = pin
            flops = top_groups(cell_body, "ff") + top_groups(cell_body, "ff_bank")
            latches = top_groups(cell_body, "latch") + top_groups(cell_body, "latch_bank")
            if re.search(r"\bclock_gating_integrated_cell\s*:", cell_body):
                cell.kind = "gate"
                if not (cell.gate_clock and cell.gate_out):
                    raise Unread(f"{path}: clock gate {name} names no clock or output pin")
            elif flops:
                if len(flops) != 1:
                    raise Unread(f"{path}: {name} holds {len(flops)} flip-flop groups")
                cell.kind = "ff"
                flop = flops[0][1]
                clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", flop)
                if not clocked_on:
                    raise Unread(f"{path}: {name} has no clocked_on")
                cell.clocked_on = clocked_on.group(1).strip()
                for attribute in ("clear", "preset"):
                    found_attribute = re.search(r"\b" + attribute + r"\s*:\s*\"([^\"]*)\"", flop)
                    if found_attribute:
                        cell.async_pins |= expression_names(found_attribute.group(1))
            elif latches or re.search(r"\bstatetable\s*\(", cell_body):
                cell.kind = "latch"
            elif cell.clock_pins:
                cell.kind = "macro"
            unknown = cell.async_pins - set(cell.directions)
            if unknown:
                raise Unread(f"{path}: {name} sets or clears from unknown pins {sorted(unknown)}")
            cells[name] = cell
        if not found:
            raise Unread(f"{path} holds no cell")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=])")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unread(f"netlist: unread text at {text[position:position + 40]!r}")
            return result
        result.append(match.group(1))
        position = match.end()


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}           # bit name -> direction
        self.buses = {}           # name -> list of bit names, MSB first
        self.instances = []       # (master, name, {pin: [bit nets]})
        self.assigns = []         # (left bit, right bit or constant)


def read_netlist(path):
    try:
        with open(path) as handle:
            items = tokens(handle.read())
    except OSError as error:
        raise Unread(f"cannot read {path}: {error}")
    netlist = Netlist()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            raise Unread("netlist: ends early")
        token = items[index]
        if expected is not None and token != expected:
            raise Unread(f"netlist: {expected!r} expected, {token!r} found")
        index += 1
        return token

    def peek():
        return items[index] if index < len(items) else None

    def reference():
        """One net reference as a list of bit names (or constants)"""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = identifier(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in netlist.buses:
            return list(netlist.buses[name])
        return [name]

    modules = 0
    while index < len(items):
        token = take()
        if token == "module":
            modules += 1
            netlist.name = identifier(take())
            take("(")
            while take() != ")":
                pass
            take(";")
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = identifier(take())
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    netlist.buses[name] = bits
                else:
                    bits = [name]
                if token != "wire":
                    for bit in bits:
                        netlist.ports[bit] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise Unread(f"netlist: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
        elif token == "endmodule":
            pass
        elif token in KEYWORDS or not re.match(r"[\\A-Za-z_]", token):
            raise Unread(f"netlist: unexpected {token!r}")
        else:
            master = token
            name = identifier(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = identifier(take())
                take("(")
                pins[pin] = [] if peek() == ")" else reference()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((master, name, pins))
    if modules != 1:
        raise Unread(f"netlist: {modules} modules, where one flat module is read")
    return netlist


# ---------------------------------------------------------------------------
# Drivers
# ---------------------------------------------------------------------------
def drivers_of(netlist, cells):
    """net -> ('port', name) or ('cell', index, pin); aliases from assigns"""
    drivers = {}
    unknown = set()

    def drive(net, source):
        if net.startswith("1'b"):
            return
        if net in drivers:
            raise Unread(f"net {net} has two drivers")
        drivers[net] = source

    for bit, direction in netlist.ports.items():
        if direction == "input":
            drive(bit, ("port", bit))
        elif direction == "inout":
            raise Unread(f"inout port {bit} is not read")
    for position, (master, name, pins) in enumerate(netlist.instances):
        cell = cells.get(master)
        if cell is None:
            # A fill or tap cell has no pins and no Liberty, and counts for nothing
            if pins:
                unknown.add(master)
            continue
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise Unread(f"{name}: {master} has no pin {pin}")
            if direction == "output":
                for net in nets:
                    drive(net, ("cell", position, pin))
    if unknown:
        raise Unread(f"cells without Liberty: {', '.join(sorted(unknown))}")
    for left, right in netlist.assigns:
        drive(left, ("alias", right))
    return drivers


def inputs_of(netlist, cells, position, only=None):
    master, name, pins = netlist.instances[position]
    cell = cells[master]
    nets = []
    for pin, bits in pins.items():
        if cell.directions[pin] == "input" and (only is None or pin in only):
            nets += bits
    return nets


def inverts(function):
    """True, False, or None for a function that is not one input's copy"""
    text = function.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return False
    if re.fullmatch(r"!\(?[A-Za-z_][A-Za-z0-9_]*\)?", text):
        return True
    return None


# ---------------------------------------------------------------------------
# Clock of one sequential pin
# ---------------------------------------------------------------------------
def trace_clock(net, netlist, cells, drivers, clock, memo):
    """(port, inversions, problem) for the net that clocks a register"""
    if net in memo:
        return memo[net]
    inversions = 0
    seen = []
    while True:
        seen.append(net)
        if net.startswith("1'b"):
            result = (None, inversions, f"tied to {net}")
            break
        source = drivers.get(net)
        if source is None:
            result = (None, inversions, f"net {net} has no driver")
            break
        if source[0] == "port":
            result = (source[1], inversions, None if source[1] == clock else f"port {source[1]}")
            break
        if source[0] == "alias":
            net = source[1]
            continue
        master, name, pins = netlist.instances[source[1]]
        cell = cells[master]
        if cell.kind == "gate" and source[2] == cell.gate_out:
            net = pins[cell.gate_clock][0]
            continue
        if cell.kind != "comb":
            result = (None, inversions, f"{cell.kind} {name} ({master}) on the clock path")
            break
        function = cell.functions.get(source[2])
        inverted = inverts(function) if function else None
        live = [bit for bit in inputs_of(netlist, cells, source[1]) if not bit.startswith("1'b")]
        if inverted is None or len(live) != 1:
            result = (None, inversions, f"{name} ({master}, {function}) on the clock path")
            break
        inversions += int(inverted)
        net = live[0]
    for visited in seen:
        memo.setdefault(visited, result)
    return result


def flop_edge(cell):
    text = cell.clocked_on.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return text, 0
    match = re.fullmatch(r"!\(?([A-Za-z_][A-Za-z0-9_]*)\)?", text)
    if match:
        return match.group(1), 1
    raise Unread(f"{cell.name}: clock expression {cell.clocked_on!r} is not read")


# ---------------------------------------------------------------------------
# The cone
# ---------------------------------------------------------------------------
def check(netlist, cells, patterns, clock):
    drivers = drivers_of(netlist, cells)
    if netlist.ports.get(clock) != "input":
        raise Unread(f"no input port {clock}")
    outputs = [bit for bit, direction in netlist.ports.items() if direction == "output"
               and any(fnmatch.fnmatchcase(bit, pattern) for pattern in patterns)]
    if not outputs:
        raise Unread(f"no output port matches {' '.join(patterns)}")
    faults = defaultdict(list)          # fault -> ports whose cone holds it
    memo = {}
    registers = {}                      # instance name -> master
    register_faults = {}                # instance name -> fault of its clock, or None
    async_followed = defaultdict(set)   # register -> set or clear pins in a cone
    combinational = set()
    for port in outputs:
        found = set()
        reached = {port}
        queue = [port]
        while queue:
            net = queue.pop()
            following = []
            if net.startswith("1'b"):
                continue
            source = drivers.get(net)
            if source is None:
                found.add(f"net {net} has no driver")
            elif source[0] == "port":
                found.add(f"input port {source[1]}, with no register between")
            elif source[0] == "alias":
                following.append(source[1])
            else:
                master, name, pins = netlist.instances[source[1]]
                cell = cells[master]
                if cell.kind == "comb":
                    combinational.add(name)
                    following += inputs_of(netlist, cells, source[1])
                elif cell.kind == "ff":
                    if name not in registers:
                        clock_pin, flop_inversion = flop_edge(cell)
                        clock_port, inversions, problem = trace_clock(pins[clock_pin][0], netlist, cells,
                                                                      drivers, clock, memo)
                        if problem:
                            problem = f"register {name} ({master}) is clocked by {problem}"
                        elif (inversions + flop_inversion) % 2:
                            problem = f"register {name} ({master}) takes the falling edge of {clock_port}"
                        registers[name] = master
                        register_faults[name] = problem
                    if register_faults[name]:
                        found.add(register_faults[name])
                    for pin in sorted(cell.async_pins):
                        if any(not bit.startswith("1'b") for bit in pins.get(pin, [])):
                            async_followed[name].add(pin)
                        following += pins.get(pin, [])
                elif cell.kind == "macro":
                    if name not in registers:
                        problems = []
                        for pin in sorted(cell.clock_pins):
                            if not pins.get(pin):
                                problems.append(f"macro {name} has its clock pin {pin} open")
                                continue
                            clock_port, inversions, problem = trace_clock(pins[pin][0], netlist, cells,
                                                                          drivers, clock, memo)
                            if problem:
                                problems.append(f"macro {name} pin {pin} is clocked by {problem}")
                            elif inversions % 2:
                                problems.append(f"macro {name} pin {pin} takes the falling edge of {clock_port}")
                        registers[name] = master
                        register_faults[name] = "; ".join(problems) or None
                    if register_faults[name]:
                        found.add(register_faults[name])
                else:
                    found.add(f"{cell.kind} {name} ({master}) drives {net}, and it changes between edges")
            for next_net in following:
                if next_net not in reached:
                    reached.add(next_net)
                    queue.append(next_net)
        for fault in found:
            faults[fault].append(port)
    return outputs, registers, async_followed, combinational, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="output port patterns, bits as NAME[N]")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        outputs, registers, async_followed, combinational, faults = check(netlist, cells, args.outputs, args.clock)
    except Unread as error:
        print(f"rs_async_cone: ERROR {error}")
        return 2
    kinds = defaultdict(int)
    for master in registers.values():
        kinds[master] += 1
    lines = [f"Asynchronous cone of {len(outputs)} output ports ({' '.join(args.outputs)}) in {args.netlist}",
             f"clock {args.clock}, rising edge",
             f"{len(combinational)} combinational cells, {len(registers)} registers and macros at its edge:"]
    lines += [f"  {count:5d} {master}" for master, count in sorted(kinds.items())]
    lines.append("registers whose set or clear pins are in the cone:")
    lines += [f"  {name}: {' '.join(sorted(pins))}" for name, pins in sorted(async_followed.items())] or ["  none"]
    lines.append(f"faults: {len(faults)}")
    for fault, ports in sorted(faults.items()):
        shown = ", ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")
        lines.append(f"  {fault}, in the cone of {len(ports)} of {len(outputs)} ports: {shown}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if faults:
        print(f"rs_async_cone: FAIL {len(faults)} faults, {len(outputs)} ports")
        return 1
    print(f"rs_async_cone: PASS {len(outputs)} ports change only after rising {args.clock} edges: "
          f"{len(registers)} registers and macros at the cone's edge, {len(combinational)} gates, "
          f"{sum(len(pins) for pins in async_followed.values())} set or clear pins followed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
