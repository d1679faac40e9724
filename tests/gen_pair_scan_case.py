#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_scan_case.py : pair netlist with faults on the scan seam
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the pair's netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="u_south", help="copy whose scan_in bits are rewired")
    parser.add_argument("--cross", default="2,5", help="two chains whose seam nets are swapped")
    parser.add_argument("--tie", type=int, default=7, help="chain whose seam is tied low")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    start = re.search(rf"^\s*\w+\s+{re.escape(args.instance)}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"gen_pair_scan_case: no instance {args.instance}")
    end = text.index(");", start.end())
    bus = re.compile(r"\.scan_in\(\{([^}]*)\}\)").search(text, start.end(), end)
    if bus is None:
        raise SystemExit(f"gen_pair_scan_case: {args.instance} has no scan_in concatenation")

    # The concatenation lists bit 8 first.
    nets = [net.strip() for net in bus.group(1).split(",")]
    bits = list(reversed(nets))
    first, second = (int(k) for k in args.cross.split(","))
    if len({first, second, args.tie}) != 3 or max(first, second, args.tie) >= len(bits):
        raise SystemExit("gen_pair_scan_case: the crossed and tied chains must be three of the copy's chains")
    bits[first], bits[second] = bits[second], bits[first]
    tied = bits[args.tie]
    bits[args.tie] = "1'b0"

    joined = ",\n    ".join(reversed(bits))
    text = text[:bus.start(1)] + joined + text[bus.end(1):]
    pathlib.Path(args.out).write_text(text)
    print(f"gen_pair_scan_case: {args.instance} scan_in[{first}] and scan_in[{second}] swapped,"
          f" scan_in[{args.tie}] tied low instead of {tied}")


if __name__ == "__main__":
    main()
