#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_scan_links.py : netlist copy with two scan links crossed
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys


def chain_member(path, chain, position):
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == str(chain) and fields[1] == str(position):
            return fields[2].replace("\\", "")
    raise SystemExit(f"swap_scan_links: no flop at chain {chain} position {position}")


def scan_input(text, instance):
    """Span of the net on the SI pin of an instance."""
    for name in ("\\" + instance + " ", instance + " "):
        start = text.find(" " + name)
        if start >= 0:
            break
    else:
        raise SystemExit(f"swap_scan_links: no instance {instance}")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(\s*([^)\s]+)\s*\)").search(text, start, end)
    if match is None:
        raise SystemExit(f"swap_scan_links: {instance} has no SI connection")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", default="2:100", help="CHAIN:POSITION")
    parser.add_argument("--second", default="5:400", help="CHAIN:POSITION")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    spans = []
    for link in (args.first, args.second):
        chain, position = link.split(":")
        spans.append((scan_input(text, chain_member(args.chains, chain, position)), link))
    spans.sort()
    (first, first_link), (second, second_link) = spans
    first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
    pathlib.Path(args.out).write_text(text)
    print(f"swap_scan_links: SI nets {first_net} ({first_link}) and {second_net} ({second_link}) swapped")


if __name__ == "__main__":
    main()
