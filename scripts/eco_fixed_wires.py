#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_fixed_wires.py : hold a routed DEF's wires for a metal-only ECO
# ---------------------------------------------------------------------------
"""The router moves neighbours of an ECO's nets to make way unless their
wires are FIXED. 'hold' marks every net's wiring of the start DEF FIXED.
'release' takes the DEF that the ECO routed and gives back the start DEF's
own text for every net that kept its FIXED wiring, after checking that the
wiring is the start's and that nothing outside the nets changed."""

import argparse
import re
import sys

def split_nets(text):
    """Header, the net entries in order (name, text) and the tail."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco_fixed_wires: no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for chunk in re.split(r"(?<=;)\n", body):
        if not chunk.strip():
            continue
        match = re.match(r"\s*- (\S+)", chunk)
        if not match:
            sys.exit(f"eco_fixed_wires: unreadable net entry: {chunk[:80]}")
        entries.append((match.group(1), chunk))
    return text[:start.start()], entries, text[end.end():]


def hold(args):
    text = open(args.start).read()
    head, entries, tail = split_nets(text)
    held = 0
    lines = [f"NETS {len(entries)} ;"]
    for name, chunk in entries:
        if "+ ROUTED" in chunk:
            chunk = chunk.replace("+ ROUTED", "+ FIXED", 1)
            held += 1
        lines.append(chunk)
    with open(args.out, "w") as handle:
        handle.write(head + "\n".join(lines) + "\nEND NETS\n" + tail)
    print(f"eco_fixed_wires: {held} of {len(entries)} nets held FIXED in {args.out}")


def release(args):
    start_text = open(args.start).read()
    routed_text = open(args.routed).read()
    start_head, start_entries, start_tail = split_nets(start_text)
    head, routed_entries, tail = split_nets(routed_text)
    if head != start_head or tail != start_tail:
        sys.exit("eco_fixed_wires: the routed DEF differs from the start outside its nets")
    start_by_name = dict(start_entries)
    kept = 0
    rerouted = []
    lines = [f"NETS {len(routed_entries)} ;"]
    for name, chunk in routed_entries:
        if "+ FIXED" in chunk:
            original = start_by_name.get(name)
            if original is None or chunk.replace("+ FIXED", "+ ROUTED", 1) != original:
                sys.exit(f"eco_fixed_wires: held net {name} differs from the start")
            chunk = original
            kept += 1
        elif start_by_name.get(name) != chunk:
            rerouted.append(name)
        lines.append(chunk)
    missing = set(start_by_name) - {name for name, _ in routed_entries}
    if missing:
        sys.exit(f"eco_fixed_wires: {len(missing)} nets are gone, first {sorted(missing)[:3]}")
    with open(args.out, "w") as handle:
        handle.write(head + "\n".join(lines) + "\nEND NETS\n" + tail)
    with open(args.list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in rerouted))
    print(f"eco_fixed_wires: {kept} nets kept their wires, {len(rerouted)} changed or new, in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--start", required=True)
    hold_parser.add_argument("--out", required=True)
    release_parser = commands.add_parser("release")
    release_parser.add_argument("--start", required=True)
    release_parser.add_argument("--routed", required=True)
    release_parser.add_argument("--out", required=True)
    release_parser.add_argument("--list", required=True, help="file for the names of the changed and new nets")
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        release(args)


if __name__ == "__main__":
    main()
