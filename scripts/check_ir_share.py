#!/usr/bin/env python3
"""Hold the block's static IR drop, as sign-off measured it, to the block's share of the budget."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/signoff/benitoite_edt/report.json")
    parser.add_argument("--share", type=float, required=True, help="the block's share, percent of the supply")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_share: FAIL: no IR result in {args.report}: {error}")
    if check.get("status") != "pass":
        sys.exit(f"ir_share: FAIL: the IR check ended {check.get('status')}")

    failed = 0
    nets = 0
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        try:
            drop = float(text.split("%")[0])
        except ValueError:
            sys.exit(f"ir_share: FAIL: cannot read the drop of {name}: {text}")
        nets += 1
        verdict = "ok" if drop <= args.share else "OVER"
        failed += verdict == "OVER"
        print(f"ir_share: {name[5:]:4} {drop:.3f}% against {args.share:g}%  {verdict}")
    if nets == 0:
        sys.exit("ir_share: FAIL: the IR check gave no drop per net")
    if failed:
        sys.exit(f"ir_share: FAIL: {failed} of {nets} nets over the block's share")
    print(f"ir_share: PASS, {nets} nets within {args.share:g}%")


if __name__ == "__main__":
    main()
