#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_power_liberty.py : register-file Liberty copy without power
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def fail(message):
    sys.exit(f"macro_power_liberty: {message}")


def drop_groups(text, name):
    """Text without every 'name (...) { ... }' group, and the count removed."""
    pattern = re.compile(r"[ \t]*\b" + name + r"\s*\([^)]*\)\s*\{")
    kept = []
    position = 0
    count = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                fail(f"unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[position:match.start()])
        position = end
        count += 1
    kept.append(text[position:])
    return "".join(kept), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.lib).read()

    # The specification's 3 mW per macro is its whole power in the drop
    # analysis, so the copy carries neither clock-pin energy nor leakage.
    stripped, groups = drop_groups(text, "internal_power")
    if not groups:
        fail(f"{args.lib} has no internal_power group")
    stripped, leaks = re.subn(r"(\bcell_leakage_power\s*:\s*)[-+0-9.eE]+", r"\g<1>0.0", stripped)
    if leaks != 1:
        fail(f"{args.lib} has {leaks} cell_leakage_power values, not one")
    if "internal_power" in stripped:
        fail("an internal_power entry is left")

    # Timing is unchanged: the same pins and the same timing groups
    for group in (r"\bpin\s*\(", r"\btiming\s*\("):
        before, after = len(re.findall(group, text)), len(re.findall(group, stripped))
        if before != after:
            fail(f"the copy has {after} of {before} '{group}' groups")

    open(args.out, "w").write(stripped)
    print(f"macro_power_liberty: {args.out} without {groups} internal_power groups and leakage")


if __name__ == "__main__":
    main()
