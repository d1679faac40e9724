#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_shared_pins.py : input ports whose net enters a cell twice
# ---------------------------------------------------------------------------
# An input port's net is the port itself and the output of each buffer that
# the port drives (the flow's input buffers). Exit 1 when one of them enters
# a cell on two or more pins, 0 when none does.
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_\w+$")
STANDARD_CELLS = re.compile(r"^\w+_ASAP7_\w+$")


def check(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        sys.exit(f"port_shared_pins: no module in {path}")
    body = module.group(2)
    inputs = []
    for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        _, high, low, name = declaration.groups()
        if high is None:
            inputs.append(name)
        else:
            inputs += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    if not inputs:
        sys.exit(f"port_shared_pins: no input ports in {path}")

    loads = collections.defaultdict(list)
    driven = {}
    instances = 0
    for master, instance, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = CONNECTION.findall(connections)
        if CONNECTION.sub("", connections).strip(" \t\n,"):
            sys.exit(f"port_shared_pins: unparsed connections of {instance.strip()} in {path}")
        instances += 1
        if not STANDARD_CELLS.match(master):
            continue
        for pin, net in pins:
            net = net.strip()
            if pin in OUTPUT_PINS:
                driven[instance.strip()] = net
            elif net:
                loads[net].append((master, instance.strip(), pin))
    if not instances:
        sys.exit(f"port_shared_pins: no cells in {path}")

    found = []
    for port in inputs:
        nets = [port] + [driven[instance] for master, instance, pin in loads[port]
                         if BUFFERS.match(master) and instance in driven]
        for net in nets:
            entered = collections.defaultdict(list)
            for master, instance, pin in loads[net]:
                entered[(master, instance)].append(pin)
            for (master, instance), pins in entered.items():
                if len(pins) > 1:
                    found.append((port, net, master, instance, pins))
    return inputs, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.netlists:
        inputs, found = check(path)
        if found:
            status = 1
            ports = sorted({port for port, *_ in found})
            print(f"port_shared_pins: FAIL {path}: {len(ports)} of {len(inputs)} input ports enter a cell on two pins")
            for port, net, master, instance, pins in found:
                print(f"  {port:<16} net {net:<24} {master} {instance} pins {','.join(pins)}")
        else:
            print(f"port_shared_pins: PASS {path}: no net of {len(inputs)} input ports enters a cell on two pins")
    sys.exit(status)


if __name__ == "__main__":
    main()
