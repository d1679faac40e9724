#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_drop_case.py : made-up pair drops for the drop sum
# ---------------------------------------------------------------------------
import argparse
import copy
import hashlib
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="the copy's report, of which a made-up pair report is a copy")
    source.add_argument("--grid", help="the pair's grid analysis, of which a made-up one is a copy")
    parser.add_argument("--pair-def", required=True, help="the pair's layout that the made-up report judged")
    parser.add_argument("--top", default="laredo_nlc_pair")
    parser.add_argument("--drop", nargs="+", required=True, help="RAIL=PERCENT, made up")
    parser.add_argument("--no-figure", action="store_true", help="leave ir_drop_pct out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = {rail: float(value) for rail, value in (word.split("=") for word in args.drop)}
    shown = ", ".join(f"{rail} {value}%" for rail, value in sorted(drops.items()))
    if args.grid:
        summary = json.loads(pathlib.Path(args.grid).read_text())
        summary["top"] = args.top
        summary["def_sha256"] = hashlib.sha256(pathlib.Path(args.pair_def).read_bytes()).hexdigest()
        summary["drop_pct"] = drops
        summary["note"] = "made-up figures of a failure test, not an analysis result"
        if args.no_figure:
            del summary["drop_pct"]
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(json.dumps(summary, indent=2) + "\n")
        print(f"gen_pair_drop_case: {args.out} with made-up drops {shown}"
              f"{', without drop_pct' if args.no_figure else ''}")
        return

    source = json.loads(pathlib.Path(args.report).read_text())
    report = copy.deepcopy(source)
    report["name"] = report["top"] = args.top
    report["inputs"] = {args.pair_def: hashlib.sha256(pathlib.Path(args.pair_def).read_bytes()).hexdigest()}

    worst = max(drops.values())
    check = report["checks"]["ir"]
    check["items"] = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value:.4f} % (made up)"}
                      for rail, value in sorted(drops.items())]
    check["figures"] = {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None}}
    check["notes"] = ["made-up figures of a failure test, not a sign-off result"]
    report["figures"]["ir_drop_pct"] = worst
    if args.no_figure:
        del report["figures"]["ir_drop_pct"]
        del check["figures"]["ir_drop_pct"]

    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    print(f"gen_pair_drop_case: {args.out} with made-up drops {shown}"
          f"{', without ir_drop_pct' if args.no_figure else ''}")


if __name__ == "__main__":
    main()
