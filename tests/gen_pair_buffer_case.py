#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_buffer_case.py : netlists with faults at the copy's port buffers
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re

CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_([A-Z]+)$")


def only(statements, pattern, what):
    found = [index for index, statement in enumerate(statements) if statement and re.search(pattern, statement)]
    if len(found) != 1:
        raise SystemExit(f"gen_pair_buffer_case: {len(found)} statements hold {what}")
    return found[0]


def pin_net(statement, pin):
    return re.search(rf"\.{pin}\(\s*([^\s()]+)\s*\)", statement).group(1)


def copy_case(text, port_in, port_out):
    """Bypasses the buffer of port_in and drives port_out from an AND gate."""
    statements = text.split(";")

    # Bypassed input buffer
    index = only(statements, rf"\.A\(\s*{re.escape(port_in)}\s*\)", f".A({port_in})")
    master, name = CELL.match(statements[index]).groups()
    if not BUFFER_CELL.match(master):
        raise SystemExit(f"gen_pair_buffer_case: {port_in} meets {master} {name}, not a buffer")
    net = pin_net(statements[index], "Y")
    if net.startswith("\\"):
        raise SystemExit(f"gen_pair_buffer_case: {name} drives the escaped net {net}, which is not rewired")
    statements[index] = None
    reference = re.compile(rf"(?<![\w$\\.\[]){re.escape(net)}(?![\w$\[])")
    loads = []
    for number, statement in enumerate(statements):
        if statement is None or not reference.search(statement):
            continue
        if re.match(r"\s*wire\b", statement):
            statements[number] = None
            continue
        loads.append(CELL.match(statement).group(1))
        statements[number] = reference.sub(port_in, statement)
    if not loads or (len(loads) == 1 and BUFFER_CELL.match(loads[0])):
        raise SystemExit(f"gen_pair_buffer_case: {name} drives {loads}, so bypassing it leaves no fault")

    # Output from a gate
    index = only(statements, rf"\.Y\(\s*{re.escape(port_out)}\s*\)", f".Y({port_out})")
    master, name = CELL.match(statements[index]).groups()
    buffer = BUFFER_CELL.match(master)
    if not buffer:
        raise SystemExit(f"gen_pair_buffer_case: {port_out} is driven by {master} {name}, not a buffer")
    gate = f"AND2x2_ASAP7_75t_{buffer.group(2)}"
    if not re.search(rf"^\s*{gate}\s", text, re.M):
        raise SystemExit(f"gen_pair_buffer_case: the netlist uses no {gate}")
    net = pin_net(statements[index], "A")
    statements[index] = f"\n {gate} {name} (.A({net}),\n    .B({net}),\n    .Y({port_out}))"

    return ";".join(statement for statement in statements if statement is not None)


def pair_case(text, merge, cross):
    """Moves the south copy's merge pin onto the north port and crosses two scan seams."""
    start = re.search(r"^\s*\w+\s+u_south\s*\(", text, re.M)
    if start is None:
        raise SystemExit("gen_pair_buffer_case: no instance u_south")
    end = text.index(");", start.end())
    block = text[start.end():end]

    block, count = re.subn(rf"\.{merge}\(\s*s_{merge}\s*\)", f".{merge}(n_{merge})", block)
    if count != 1:
        raise SystemExit(f"gen_pair_buffer_case: u_south has no .{merge}(s_{merge})")

    # The concatenation lists bit 8 first.
    bus = re.search(r"\.scan_in\(\{([^}]*)\}\)", block)
    if bus is None:
        raise SystemExit("gen_pair_buffer_case: u_south has no scan_in concatenation")
    bits = list(reversed([net.strip() for net in bus.group(1).split(",")]))
    first, second = cross
    bits[first], bits[second] = bits[second], bits[first]
    block = block[:bus.start(1)] + ",\n    ".join(reversed(bits)) + block[bus.end(1):]
    return text[:start.end()] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy-netlist", required=True)
    parser.add_argument("--pair-netlist", required=True)
    parser.add_argument("--input", default="adc_a_data[5]", help="copy input whose buffer is bypassed")
    parser.add_argument("--output", default="out_a_data[3]", help="copy output driven by a gate")
    parser.add_argument("--merge", default="dec_valid", help="south pin moved onto the north copy's port")
    parser.add_argument("--cross", default="0,1", help="two scan chains whose seam nets are swapped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cross = tuple(int(chain) for chain in args.cross.split(","))

    (out / "copy.v").write_text(copy_case(pathlib.Path(args.copy_netlist).read_text(), args.input, args.output))
    (out / "pair.v").write_text(pair_case(pathlib.Path(args.pair_netlist).read_text(), args.merge, cross))

    expected = {
        "copy": [f"copy {args.input}", f"copy {args.output}"],
        "pair": [f"pair n_{args.merge}", f"pair s_{args.merge}"] + [f"seam scan_out[{chain}]" for chain in cross],
    }
    for case, faults in expected.items():
        (out / f"{case}.faults").write_text("".join(f"{fault}\n" for fault in sorted(faults)))
        (out / f"{case}.verdict").write_text(f"PAIR BUFFERS FAIL {len(faults)} faults\n")
        print(f"gen_pair_buffer_case: {case} case with {len(faults)} faults: {', '.join(sorted(faults))}")


if __name__ == "__main__":
    main()
