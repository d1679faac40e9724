#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_drop_ports.py : copy of a netlist with outputs made internal
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("netlist_drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"netlist_drop_ports: no port {port}")
        names.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_drop_ports: {port} is not declared as an output")
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
