#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_pin_case.py : pair DEF copies with planted pin faults
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from layout_reader import _statements, read_def, read_lef  # noqa: E402

LISTED = 8


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=2, flags=re.M)
    if count != 1:
        raise SystemExit(f"gen_pair_pin_case: {what} found {count} times, not once")
    return text


def pin_statement(name):
    """Pattern of a pin's statement in PINS, from its name to its semicolon."""
    return rf"(^\s*- {re.escape(name)} \+ NET [^;]*?)"


def group(name, names, total):
    text = f"{name} {len(names)} of {total}"
    if len(names) <= LISTED:
        text += f" ({', '.join(sorted(names))})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the pair's DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the manufacturing grid")
    parser.add_argument("--out", required=True, help="folder for the cases and their expected verdicts")
    parser.add_argument("--north", default="u_north")
    parser.add_argument("--moved", default="s_out_valid", help="pair pin moved one grid step north")
    parser.add_argument("--layer", default="n_clk:M5", help="pair pin put on another layer, PIN:LAYER")
    parser.add_argument("--crossed", default="rs_addr[0],rs_addr[1]", help="two north seam pins whose nets swap")
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    design = read_def(args.def_path)
    step = round(read_lef([args.tech_lef]).manufacturing_grid * design.units)

    # What the sound layout holds
    signals = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    seam = {net for net, connections in design.nets.items()
            if len(connections) == 2 and all(owner != "PIN" for owner, _ in connections)}
    north_pins = {name for name in signals
                  if any(owner == args.north for owner, _ in design.nets.get(design.pins[name]["net"], []))}
    wired = set()
    for section, words in _statements(args.def_path):
        if section == "NETS" and words[0] == "-" and "ROUTED" in words:
            wired.add(words[1].replace("\\", ""))
    seam_by_pin = {pin: net for net in seam for owner, pin in design.nets[net] if owner == args.north}
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expected = []

    # North copy one grid step north
    shifted = replace_once(text, rf"^(\s*- {re.escape(args.north)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)",
                           lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + step}",
                           f"component {args.north}")
    (out / "shifted.def").write_text(shifted)
    groups = ["outline", group("seam", {pin for pin in seam_by_pin}, len(seam)),
              group("pins", north_pins, len(signals))]
    if seam & wired:
        groups.append(group("wires", seam & wired, len(wired)))
    expected.append(f"shifted check_pair_pins: FAILED {', '.join(groups)}")

    # One pin moved, one on another layer, two seam nets crossed
    layer_pin, layer = args.layer.split(":")
    crossed = args.crossed.split(",")
    faults = replace_once(text, pin_statement(args.moved) + r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                          lambda match: f"{match.group(1)}+ {match.group(2)} ( {match.group(3)}"
                                        f" {int(match.group(4)) + step} )", f"pin {args.moved}")
    faults = replace_once(faults, pin_statement(layer_pin) + r"\+ LAYER \S+", rf"\g<1>+ LAYER {layer}",
                          f"pin {layer_pin}")
    marks = [f"( {args.north} {pin} )" for pin in crossed]
    for pin, mark in zip(crossed, marks):
        if faults.count(mark) != 1 or pin not in seam_by_pin:
            raise SystemExit(f"gen_pair_pin_case: {args.north} {pin} is not on one seam net")
    faults = faults.replace(marks[0], "\0").replace(marks[1], marks[0]).replace("\0", marks[1])
    (out / "pins.def").write_text(faults)
    groups = [group("seam", set(crossed), len(seam)), group("pins", {args.moved, layer_pin}, len(signals))]
    crossed_nets = {seam_by_pin[pin] for pin in crossed} & wired
    if crossed_nets:
        groups.append(group("wires", crossed_nets, len(wired)))
    expected.append(f"pins check_pair_pins: FAILED {', '.join(groups)}")

    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"gen_pair_pin_case: {out}/shifted.def with {args.north} {step} dbu north, {out}/pins.def with"
          f" {args.moved} {step} dbu north, {layer_pin} on {layer}, {' and '.join(crossed)} crossed")


if __name__ == "__main__":
    main()
