#!/usr/bin/env python3
"""Hold the flow's slack report to signoff/pending.

Every clock with negative setup slack in the report, and negative hold slack
where the report gives it, must have a row STAGE_slack_CLOCK (or
STAGE_slack_setup, STAGE_slack_hold) in the pending list, and a row whose
figure is met must be removed. A missing or unreadable report fails.
"""
import argparse
import re
import sys


def read_report(path):
    # per-clock lines where the report has them, else the worst setup and hold
    # slack of the whole block; the last value of a repeated line wins
    clocks = {}
    totals = {}
    pattern = re.compile(r"^(\S+) wns (-?\d+(?:\.\d+)?) tns (-?\d+(?:\.\d+)?) failing (\d+)$")
    worst = re.compile(r"^(worst slack max|worst slack min|tns max) (-?\d+(?:\.\d+)?)$")
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line or line == "after repair":
                continue
            match = pattern.match(line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
                continue
            match = worst.match(line)
            if not match:
                raise ValueError(f"{path}: line not understood: {line}")
            totals[match.group(1)] = float(match.group(2))
    if "worst slack min" in totals:
        clocks["hold"] = (totals["worst slack min"], 0.0, 0)
    if not clocks or "worst slack max" not in totals:
        raise ValueError(f"{path}: no slack figures")
    if not any(name != "hold" for name in clocks):
        clocks["setup"] = (totals["worst slack max"], totals.get("tns max", 0.0), 0)
    return clocks


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--no-hold", action="store_true", help="before the clock tree, where hold is not repaired yet")
    args = parser.parse_args()

    try:
        clocks = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"check_slack: FAIL: {error}")
        return 1

    if args.no_hold:
        clocks.pop("hold", None)

    pending = {key for key in read_pending(args.pending) if key.startswith(f"{args.stage}_slack_")}
    errors = []
    for clock, (wns, tns, failing) in sorted(clocks.items()):
        key = f"{args.stage}_slack_{clock}"
        if wns < 0 and key not in pending:
            errors.append(f"{clock}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} endpoints, not in pending")
        elif wns >= 0 and key in pending:
            errors.append(f"{clock}: meets timing (WNS {wns:.3f} ns) but {key} is still pending")
        print(f"check_slack: {clock} WNS {wns:.3f} ns TNS {tns:.3f} ns{' (pending)' if key in pending else ''}")
    for key in sorted(pending):
        clock = key[len(f"{args.stage}_slack_"):]
        if clock not in clocks:
            errors.append(f"{key} names no clock of the report")

    for error in errors:
        print(f"check_slack: FAIL: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
