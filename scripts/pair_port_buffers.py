#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pair_port_buffers.py : port buffers of the copy behind the pair's ports
# ---------------------------------------------------------------------------
import argparse
import glob
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
# The hold buffers (HB) count, because Liberty models them as buffers and
# the hold repair put them at many input ports.
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
LISTED = 4


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
def read_modules(path):
    """Ports, nets and instances of every module in a structural netlist."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unread(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unread(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def range_of():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    while position < len(tokens):
        take("module")
        module = {"name": take(), "ports": [], "direction": {}, "range": {}, "instances": []}
        modules[module["name"]] = module
        take("(")
        while take() != ")":
            pass
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bits = range_of()
                while True:
                    name = take().lstrip("\\")
                    if bits:
                        module["range"][name] = bits
                    if word != "wire":
                        module["direction"][name] = word
                        module["ports"].append(name)
                    if take() == ";":
                        break
            elif word in ("assign", "#") or not re.match(r"\\|[A-Za-z_]", word):
                raise Unread(f"{path}: '{word}' in module {module['name']} is not read")
            else:
                instance = {"master": word, "name": take().lstrip("\\"), "pins": {}}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance["pins"][pin] = expression(take, peek, module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"].append(instance)
        take("endmodule")
    return modules


def expression(take, peek, module):
    """Bits of a connection, most significant first; None for a constant bit."""
    if peek() == ")":
        return []
    if peek() == "{":
        take("{")
        bits = []
        while True:
            bits += expression(take, peek, module)
            if take() == "}":
                return bits
    word = take()
    constant = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(\S+)", word)
    if constant:
        return [None] * int(constant.group(1) or 32)
    name = word.lstrip("\\")
    if peek() == "[":
        take("[")
        high = int(take())
        low = high
        if peek() == ":":
            take(":")
            low = int(take())
        take("]")
        return [f"{name}[{k}]" for k in span(high, low)]
    if name in module["range"]:
        return [f"{name}[{k}]" for k in span(*module["range"][name])]
    return [name]


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def port_bits(module):
    """Each port bit of a module with its direction, in declaration order."""
    bits = []
    for name in module["ports"]:
        for bit in ([f"{name}[{k}]" for k in span(*module["range"][name])] if name in module["range"] else [name]):
            bits.append((bit, module["direction"][name]))
    return bits


def pin_bits(instance, modules):
    """(pin bit, net bit) for every connected pin of an instance."""
    pairs = []
    master = modules.get(instance["master"])
    for pin, nets in instance["pins"].items():
        if not nets:
            continue
        if master is not None:
            width = master["range"].get(pin)
            names = [f"{pin}[{k}]" for k in span(*width)] if width else [pin]
            if len(names) != len(nets):
                raise Unread(f"{instance['name']}.{pin} takes {len(names)} bits, {len(nets)} given")
        else:
            names = [pin] if len(nets) == 1 else [f"{pin}[{k}]" for k in range(len(nets) - 1, -1, -1)]
        pairs += zip(names, nets)
    return pairs


def meetings(module, modules):
    """Net bit to the (instance, master, pin bit) entries on it."""
    nets = {}
    for instance in module["instances"]:
        for pin, net in pin_bits(instance, modules):
            if net is not None:
                nets.setdefault(net, []).append((instance["name"], instance["master"], pin))
    return nets


def listing(entries):
    text = ", ".join(f"{master} {name}/{pin}" for name, master, pin in entries[:LISTED])
    return text + (f" and {len(entries) - LISTED} more" if len(entries) > LISTED else "")


# ---------------------------------------------------------------------------
# Copy: one buffer behind each port
# ---------------------------------------------------------------------------
def check_copy(copy, modules, faults):
    nets = meetings(copy, modules)
    masters = {instance["master"] for instance in copy["instances"]}
    kit = sorted(master for master in masters if KIT_CELL.search(master))
    buffers = [master for master in kit if BUFFER_CELL.match(master)]
    families = {}
    for master in buffers:
        family = re.match(r"[A-Z]+", master).group(0)
        families[family] = families.get(family, 0) + 1
    print(f"copy {copy['name']}: {len(copy['instances'])} instances of {len(masters)} masters, {len(kit)} of them kit cells")
    print("  buffer and inverter masters  " + ", ".join(f"{family} {count}" for family, count in sorted(families.items())))

    used = {}
    ports = port_bits(copy)
    for bit, direction in ports:
        entries = nets.get(bit, [])
        side = "A" if direction == "input" else "Y"
        if direction == "inout":
            faults.append(("copy", bit, "inout port, not judged"))
        elif len(entries) != 1:
            faults.append(("copy", bit, f"{direction} meets {len(entries)} pins: {listing(entries) or 'none'}"))
        elif entries[0][1] not in buffers:
            faults.append(("copy", bit, f"{direction} meets {listing(entries)}, not a buffer or inverter"))
        elif entries[0][2] != side:
            faults.append(("copy", bit, f"{direction} meets {listing(entries)}, not the buffer's {side} pin"))
        else:
            used[entries[0][1]] = used.get(entries[0][1], 0) + 1
    inputs = sum(direction == "input" for _, direction in ports)
    print(f"  ports judged                 {len(ports)} ({inputs} inputs, {len(ports) - inputs} outputs), none left out")
    print(f"  ports on their own buffer    {sum(used.values())}")
    for master, count in sorted(used.items()):
        print(f"    {master:<28} {count}")
    return ports


def read_signoff(report_path, ports, faults):
    """Revision C's own port-buffer item, and the ports that its rows mark as clocks or constants."""
    try:
        report = json.loads(pathlib.Path(report_path).read_text())
        item = next(entry for entry in report["checks"]["electrical"]["items"] if entry["name"] == "port_buffers")
    except (OSError, ValueError, KeyError, StopIteration):
        raise Unread(f"no port_buffers item in {report_path}")
    print(f"  revision C's sign-off        port_buffers {item['status']} ({item['text']})")
    if report.get("top") != "laredo_nlc" or item["status"] != "pass":
        faults.append(("report", report_path, f"top {report.get('top')}, port_buffers {item['status']}"))

    tables = sorted(glob.glob(str(pathlib.Path(report_path).parent / "timing" / "*" / "*" / "sta.tsv")))
    if not tables:
        raise Unread(f"no timing tables beside {report_path}")
    flags = {}
    for table in tables:
        rows = [line.rstrip("\n").split("\t") for line in open(table) if line.startswith("port\t")]
        if {row[1] for row in rows} != {bit for bit, _ in ports}:
            raise Unread(f"the port rows of {table} do not name the netlist's ports")
        for row in rows:
            if len(row) < 6 or any(flag not in ("0", "1") for flag in row[3:6]):
                raise Unread(f"{table}: port row '{' '.join(row)}' is not read")
            tied, constant, clock = (flag == "1" for flag in row[3:6])
            previous = flags.get(row[1], (True, False))
            flags[row[1]] = (previous[0] and (tied or constant), previous[1] or clock)
    clocks = sorted(name for name, (_, clock) in flags.items() if clock)
    constants = sorted(name for name, (steady, clock) in flags.items() if steady and not clock)
    print(f"  sign-off's own rows          {len(tables)} tables; clocks {' '.join(clocks) or 'none'}; "
          f"constant in every mode {' '.join(constants) or 'none'}")
    print("  The sign-off leaves clock and constant ports out of its item. They are judged here as well.")


# ---------------------------------------------------------------------------
# Pair: each port on one copy pin, each seam net on one twin pair
# ---------------------------------------------------------------------------
def check_pair(pair, copy, modules, faults):
    copies = {"u_north": None, "u_south": None}
    for instance in pair["instances"]:
        if instance["name"] in copies and instance["master"] == copy["name"] and copies[instance["name"]] is None:
            copies[instance["name"]] = instance
        else:
            faults.append(("top", instance["name"], f"{instance['master']} is not one of the two copies"))
    for name, instance in copies.items():
        if instance is None:
            faults.append(("top", name, f"no {copy['name']} instance"))
    if None in copies.values():
        return
    nets = meetings(pair, modules)
    direction = dict(port_bits(copy))

    # Seam twins
    twins = []
    for bit, side in direction.items():
        twin = re.sub(r"^rs_", "rn_", re.sub(r"^scan_out\b", "scan_in", bit))
        if side == "output" and twin != bit and direction.get(twin) == "input":
            twins.append((bit, twin))
    seam_pins = {("u_north", bit) for bit, _ in twins} | {("u_south", twin) for _, twin in twins}
    net_of = {}
    for name, instance in copies.items():
        for pin, net in pin_bits(instance, modules):
            net_of[(name, pin)] = net
    pair_ports = dict(port_bits(pair))
    sound_seams = 0
    for bit, twin in twins:
        north, south = net_of.get(("u_north", bit)), net_of.get(("u_south", twin))
        if north is None or north != south or north in pair_ports or len(nets[north]) != 2:
            faults.append(("seam", bit, f"u_north/{bit} on {north}, u_south/{twin} on {south}"))
        else:
            sound_seams += 1

    # Pair ports
    sound_ports = 0
    on_ports = set()
    for bit, side in pair_ports.items():
        entries = nets.get(bit, [])
        on_ports |= {(name, pin) for name, _, pin in entries}
        if len(entries) != 1:
            faults.append(("pair", bit, f"{side} meets {len(entries)} pins: {listing(entries) or 'none'}"))
            continue
        name, _, pin = entries[0]
        if name not in copies or (name, pin) in seam_pins or direction.get(pin) != side:
            faults.append(("pair", bit, f"{side} meets {listing(entries)}, not a {side} pin of a copy"))
        else:
            sound_ports += 1

    # Copy pins on neither
    open_pins = [f"{name}/{bit}" for name in copies for bit in direction
                 if (name, bit) not in seam_pins and (name, bit) not in on_ports]
    for pin in open_pins:
        faults.append(("pin", pin, "on no pair port"))
    print(f"pair {pair['name']}: copies u_north and u_south of {copy['name']}, "
          f"{len(pair['instances']) - 2} other instances")
    print(f"  pair ports on one copy pin   {sound_ports} of {len(pair_ports)}")
    print(f"  seam nets on their twins     {sound_seams} of {len(twins)}")
    print(f"  copy pins on no port or seam {len(open_pins)} of {2 * len(direction)}")
    return sound_ports, sound_seams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy-netlist", required=True, help="revision C's final netlist")
    parser.add_argument("--copy-report", required=True, help="revision C's sign-off report.json")
    parser.add_argument("--pair-netlist", required=True, help="the pair's final netlist")
    args = parser.parse_args()

    faults = []
    try:
        modules = read_modules(args.copy_netlist)
        copy = modules.get("laredo_nlc")
        if copy is None:
            raise Unread(f"no module laredo_nlc in {args.copy_netlist}")
        ports = check_copy(copy, modules, faults)
        read_signoff(args.copy_report, ports, faults)
        pair_modules = read_modules(args.pair_netlist)
        pair = pair_modules.get("laredo_nlc_pair")
        if pair is None:
            raise Unread(f"no module laredo_nlc_pair in {args.pair_netlist}")
        result = check_pair(pair, copy, {**pair_modules, "laredo_nlc": copy}, faults)
    except Unread as error:
        print(f"PAIR BUFFERS FAIL {error}")
        return 1

    for kind, name, reason in faults:
        print(f"FAIL {kind} {name}: {reason}")
    if faults:
        print(f"PAIR BUFFERS FAIL {len(faults)} faults")
        return 1
    print(f"PAIR BUFFERS PASS {len(ports)} copy ports on their own buffers, {result[0]} pair ports "
          f"on one copy pin each, {result[1]} seam nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
