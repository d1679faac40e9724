#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_find_nets.py : nets of a gate netlist that carry given functions
# ---------------------------------------------------------------------------
"""Random simulation of a flat gate netlist: every register's state, every
input port and every macro output gets a random word, the logic is evaluated
from the cells' Liberty functions, and each net whose word equals a wanted
function of register states (or its complement) is listed. Used to find the
nets that a metal-only ECO can tap."""

import argparse
import gzip
import random
import re
import sys

WORD = 64
MASK = (1 << WORD) - 1


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = to_python(function.group(1))
            cells[name] = outputs
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"([A-Za-z0-9_]+)\s+(?=[A-Za-z(~])", r"\1 & ", text)
    return compile(text.strip(), function, "eval")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        kind, rng, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if rng:
                for bit in range(int(low), int(high) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            else:
                ports[kind].append(name)
    insts = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", body, re.S):
            for position, net in enumerate(pin.group(2).split(",")):
                pins[f"{pin.group(1)}[{position}]"] = net.strip()
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s{]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        insts.append((master, name.lstrip("\\").strip(), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return ports, insts, assigns


def net_name(text):
    return text.lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def biased_word(rng, probability):
    word = 0
    for bit in range(WORD):
        if rng.random() < probability:
            word |= 1 << bit
    return word


def simulate(ports, insts, assigns, cells, seed, bias):
    rng = random.Random(seed)
    value = {}
    state = {}
    for port in ports["input"]:
        value[port] = rng.getrandbits(WORD)
    value["1'b0"] = 0
    value["1'b1"] = MASK
    logic = []
    for master, name, pins in insts:
        if master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
            state[name] = rng.getrandbits(WORD)
            for register, probability in bias.items():
                if name == register or name.startswith(register + "$"):
                    state[name] = biased_word(rng, probability)
            for pin, net in pins.items():
                if pin == "QN":
                    value[net_name(net)] = ~state[name] & MASK
                elif pin == "Q":
                    value[net_name(net)] = state[name]
        elif master.startswith("ICG"):
            # Gated clocks matter only as clocks
            value[net_name(pins["GCLK"])] = rng.getrandbits(WORD)
        elif master in cells and cells[master]:
            logic.append((master, name, pins))
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            # Macro outputs are free
            for pin, net in pins.items():
                if pin.startswith(("rd_out", "rdata_out")):
                    value[net_name(net)] = rng.getrandbits(WORD)
    pending = logic
    while pending:
        left = []
        for master, name, pins in pending:
            inputs = {}
            ready = True
            for pin, net in pins.items():
                if pin in cells[master]:
                    continue
                net = net_name(net)
                if net not in value:
                    ready = False
                    break
                inputs[pin] = value[net]
            if not ready:
                left.append((master, name, pins))
                continue
            inputs["MASK"] = MASK
            for pin, code in cells[master].items():
                if pin in pins:
                    value[net_name(pins[pin])] = eval(code, {}, inputs) & MASK
        if len(left) == len(pending):
            sys.exit(f"eco_find_nets: {len(left)} cells could not be evaluated, first {left[0][1]}")
        pending = left
    return value, state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--want", nargs="+", required=True,
                        help="NAME=EXPRESSION over s('register') and p('port'); Python operators ~ & | ^")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", nargs="*", default=[],
                        help="REGISTER=P: the register holds 1 with probability P, so that rare states occur")
    args = parser.parse_args()

    cells = read_functions(args.lib)
    ports, insts, assigns = read_netlist(args.netlist)
    bias = {}
    for item in args.bias:
        register, probability = item.rsplit("=", 1)
        bias[register] = float(probability)
    value, state = simulate(ports, insts, assigns, cells, args.seed, bias)
    print(f"eco_find_nets: {len(insts)} instances, {len(state)} registers, {len(value)} nets")

    def s(register):
        matches = [name for name in state if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            sys.exit(f"eco_find_nets: register {register} matches {matches[:4]}")
        return state[matches[0]]

    def p(port):
        return value[port]

    by_word = {}
    for net, word in value.items():
        by_word.setdefault(word, []).append(net)
    for want in args.want:
        name, expression = want.split("=", 1)
        word = eval(expression, {"s": s, "p": p, "MASK": MASK}) & MASK
        same = by_word.get(word, [])
        complement = by_word.get(~word & MASK, [])
        print(f"{name}: equal {same[:12]} complement {complement[:12]}")


if __name__ == "__main__":
    main()
