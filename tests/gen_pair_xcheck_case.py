#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_xcheck_case.py : pair netlist with unreset registers in one copy
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import pathlib
import re

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def pin_net(connections, pin):
    match = re.search(rf"\.{pin}\(\s*([^)\s]+)\s*\)", connections)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy-netlist", required=True, help="netlist of the copy's module")
    parser.add_argument("--pair-netlist", required=True)
    parser.add_argument("--copy", default="laredo_nlc")
    parser.add_argument("--instance", default="u_north", help="copy of the pair that takes the planted module")
    parser.add_argument("--registers", default="u_reader_?.flags_carry[*", help="pattern of the registers")
    parser.add_argument("--reset", default="u_rst_sync_core.aligned$_DFF_P_",
                        help="register whose QN is the retimed core reset, active low")
    parser.add_argument("--out", required=True, help="folder for the planted module and the pair netlist")
    args = parser.parse_args()

    planted = f"{args.copy}_planted"
    text = pathlib.Path(args.copy_netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(args.copy)}\s*\(", text, re.M)
    if header is None:
        raise SystemExit(f"gen_pair_xcheck_case: no module {args.copy} in {args.copy_netlist}")

    # Reset and registers
    reset_net = None
    targets = []
    for match in INSTANCE.finditer(text):
        name = match.group(3).lstrip("\\")
        if name == args.reset:
            reset_net = pin_net(match.group(4), "QN")
        elif match.group(2).startswith("SDF") and fnmatch.fnmatchcase(name, args.registers):
            targets.append(match)
    if reset_net is None:
        raise SystemExit(f"gen_pair_xcheck_case: no register {args.reset} with a QN net")
    if not targets:
        raise SystemExit(f"gen_pair_xcheck_case: no scan register matches {args.registers}")

    # Each register holds its value while the reset is active, instead of
    # loading its reset value: D = rst ? Q : D.
    cells = [f" INVx1_ASAP7_75t_R planted_reset (.A({reset_net}), .Y(planted_rst));"]
    wires = [" wire planted_rst;"]
    edits = []
    for number, match in enumerate(targets):
        connections = match.group(4)
        data, inverted = pin_net(connections, "D"), pin_net(connections, "QN")
        if data is None or inverted is None:
            raise SystemExit(f"gen_pair_xcheck_case: {match.group(3)} lacks a D or QN net")
        wires.append(f" wire planted_q_{number};")
        wires.append(f" wire planted_d_{number};")
        cells.append(f" INVx1_ASAP7_75t_R planted_q_inverter_{number} (.A({inverted}), .Y(planted_q_{number}));")
        cells.append(f" AO22x1_ASAP7_75t_R planted_hold_{number} (.A1({reset_net}), .A2({data}),"
                     f" .B1(planted_rst), .B2(planted_q_{number}), .Y(planted_d_{number}));")
        span = re.search(r"\.D\(\s*[^)\s]+\s*\)", connections)
        start = match.start(4) + span.start()
        edits.append((start, start + span.end() - span.start(), f".D(planted_d_{number})"))

    for start, end, replacement in reversed(edits):
        text = text[:start] + replacement + text[end:]
    first_wire = re.search(r"^ wire ", text, re.M)
    last_end = text.rindex("endmodule")
    text = (text[:header.start()] + f"module {planted} (" + text[header.end():first_wire.start()]
            + "\n".join(wires) + "\n" + text[first_wire.start():last_end] + "\n".join(cells) + "\n"
            + text[last_end:])

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{planted}.v").write_text(text)

    pair = pathlib.Path(args.pair_netlist).read_text()
    pair, count = re.subn(rf"^(\s*){re.escape(args.copy)}(\s+{re.escape(args.instance)}\s*\()", rf"\g<1>{planted}\2",
                          pair, flags=re.M)
    if count != 1:
        raise SystemExit(f"gen_pair_xcheck_case: no instance {args.instance} of {args.copy} in {args.pair_netlist}")
    (out / "pair.v").write_text(pair)
    print(f"gen_pair_xcheck_case: {len(targets)} registers {args.registers} of {args.instance} hold their value"
          f" in reset ({planted} in {out})")


if __name__ == "__main__":
    main()
