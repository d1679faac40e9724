#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# perturb_liberty.py : shifts one table of a Liberty copy
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Add a constant to one timing table of a Liberty file.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--add", type=float, required=True)
    options = parser.parse_args()

    text = Path(options.liberty).read_text()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(options.pin), text)
    if not pin:
        sys.exit(f"pin {options.pin} not found")
    timing = re.compile(r"timing_type\s*:\s*%s\s*;" % re.escape(options.timing_type)).search(text, pin.end())
    following_pin = re.compile(r"\bpin\s*\(").search(text, pin.end())
    if not timing or (following_pin and following_pin.start() < timing.start()):
        sys.exit(f"pin {options.pin} has no {options.timing_type} group")
    table = re.compile(r"%s\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;" % re.escape(options.table), re.S)
    match = table.search(text, timing.end())
    if not match:
        sys.exit(f"no {options.table} table after {options.timing_type} of {options.pin}")

    def shifted(number):
        return f"{float(number.group()) + options.add:g}"

    values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shifted, match.group(1))
    Path(options.output).write_text(text[:match.start(1)] + values + text[match.end(1):])
    print(f"{options.pin} {options.timing_type} {options.table}: {options.add:+g} ps")


if __name__ == "__main__":
    main()
