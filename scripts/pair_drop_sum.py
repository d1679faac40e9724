#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pair_drop_sum.py : copy and pair grid static drops per rail
# ---------------------------------------------------------------------------
import argparse
import hashlib
import json
import pathlib
import re
import sys

RAIL_ITEM = re.compile(r"^drop/(\S+)$")
RAIL_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")

# The items give four decimals, the figure full precision.
ROUNDING = 0.00006


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(path, top, layout):
    """Worst drop and the drop of each rail that the report gives, in percent."""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no report {path}")
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"unreadable report {path}: {error}")
    if report.get("top") != top:
        raise Unreadable(f"{path} judges {report.get('top')}, not {top}")

    # The report must be of the layout that is there now.
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        raise Unreadable(f"{path} names no input {layout}")
    if not pathlib.Path(layout).is_file() or sha256(layout) != judged:
        raise Unreadable(f"{path} judged another {layout} than the one in place")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"no ir_drop_pct in {path}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if isinstance(check, dict) else "absent"
        raise Unreadable(f"the drop check of {path} did not run (status {status})")

    rails = {}
    for item in check.get("items", []):
        match = RAIL_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = RAIL_TEXT.match(item.get("text", ""))
        if value is None:
            raise Unreadable(f"{path}: unread drop item {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(value.group(1))
    if rails and abs(max(rails.values()) - figure) > ROUNDING:
        raise Unreadable(f"{path}: ir_drop_pct {figure:.4f} is not its worst rail {max(rails.values()):.4f}")
    return float(figure), rails, check["status"]


def read_grid_drops(path, top, layout):
    """Drop of each rail from the pair's own grid analysis, in percent."""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"no grid analysis {path}")
    try:
        summary = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"unreadable grid analysis {path}: {error}")
    if summary.get("top") != top:
        raise Unreadable(f"{path} analyses {summary.get('top')}, not {top}")
    if not pathlib.Path(layout).is_file() or sha256(layout) != summary.get("def_sha256"):
        raise Unreadable(f"{path} analysed another {layout} than the one in place")
    rails = summary.get("drop_pct")
    if not isinstance(rails, dict) or not rails or \
            not all(isinstance(value, (int, float)) for value in rails.values()):
        raise Unreadable(f"no drop per rail in {path}")
    rails = {rail: float(value) for rail, value in rails.items()}
    return max(rails.values()), rails, "own grid analysis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy-report", required=True, help="the copy's sign-off report.json")
    parser.add_argument("--copy-top", default="laredo_nlc")
    parser.add_argument("--copy-def", required=True, help="the copy's layout that its report must have judged")
    pair = parser.add_mutually_exclusive_group(required=True)
    pair.add_argument("--pair-report", help="the pair's sign-off report.json")
    pair.add_argument("--pair-drop", help="the pair's own grid analysis, where its sign-off gives no drop")
    parser.add_argument("--pair-top", default="laredo_nlc_pair")
    parser.add_argument("--pair-def", required=True, help="the pair's layout that its report must have judged")
    parser.add_argument("--limit", type=float, required=True, help="limit of the sum per rail, in percent")
    args = parser.parse_args()

    levels = []
    pair_path, pair_reader = (args.pair_report, read_drops) if args.pair_report else (args.pair_drop, read_grid_drops)
    for name, path, top, layout, reader in (
            ("copy", args.copy_report, args.copy_top, args.copy_def, read_drops),
            ("pair", pair_path, args.pair_top, args.pair_def, pair_reader)):
        try:
            figure, rails, status = reader(path, top, layout)
        except Unreadable as error:
            print(f"pair_drop_sum: FAILED {error}")
            sys.exit(1)
        levels.append((name, figure, rails))
        print(f"{name}: {path}, {top}, {status if reader is read_grid_drops else 'drop check ' + status}, drop {figure:.4f}%"
              f"{', rails ' + ' '.join(sorted(rails)) if rails else ', no rail items'}")

    # A rail that a report does not give takes that report's worst drop.
    names = sorted(set().union(*(rails for _, _, rails in levels))) or ["worst"]
    print()
    print(f"{'Rail':<6} {'Copy %':>8} {'Pair %':>8} {'Sum %':>8} {'Limit %':>8}")
    over = []
    sums = []
    for rail in names:
        parts = [rails.get(rail, figure) for _, figure, rails in levels]
        total = sum(parts)
        marks = ["" if rail in rails else "*" for _, _, rails in levels]
        print(f"{rail:<6} {parts[0]:>7.4f}{marks[0] or ' '} {parts[1]:>7.4f}{marks[1] or ' '} {total:>8.4f}"
              f" {args.limit:>8g}")
        sums.append(f"{rail} {total:.3f}%")
        if total > args.limit:
            over.append(f"{rail} {total:.3f}%")
    if any(rail not in rails for rail in names for _, _, rails in levels):
        print("* the report gives no figure for the rail, so its worst drop stands in")
    print()
    if over:
        print(f"pair_drop_sum: FAILED {', '.join(over)} (limit {args.limit:g}% per rail)")
        sys.exit(1)
    print(f"pair_drop_sum: PASS {', '.join(sums)} (limit {args.limit:g}% per rail)")


if __name__ == "__main__":
    main()
