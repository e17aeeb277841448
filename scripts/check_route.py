#!/usr/bin/env python3
"""Hold the detailed router's result to signoff/pending.

The router's last violation count must be zero, and no signal net with two
or more connections may be left without wires in the routed DEF, unless a row routed_drc or routed_opens in the pending list names
the miss. A row whose figure is met must be removed. A log without the
router's final count fails.

A metal-only change keeps the wires of a dead branch on the held layers of a net
that lost a pin, joined to the net's wires, or as a floating piece apart from the
net's new route, and the checker marks each free end of them as a dead end. With
--markers and --cut-nets, the dead ends on the nets that the change cut or
floated are counted apart; every other marker stays a violation, and the report
must hold as many markers as the log's count.
"""
import argparse
import re
import sys


def unrouted_nets(path):
    # one statement per net, from '- NAME' to ';', in the NETS section
    opens = []
    nets = 0
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            nets += 1
            name = text.split()[1]
            connections = text.split("+")[0].count("(")
            if connections >= 2 and "ROUTED" not in text and "USE POWER" not in text and "USE GROUND" not in text:
                opens.append(name)
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return opens, nets


def dead_ends(markers, cut_report, count, marker):
    """Markers that are dead ends on cut nets, from the checker's report of the last run."""
    cut = set()
    for line in open(cut_report):
        match = re.match(r"^(\S+): (?:cut|floated),", line)
        if match:
            cut.add(match.group(1))
    text = open(markers).read()
    entries = re.findall(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n", text)
    listed = len(re.findall(r"violation type:", text))
    if len(entries) != listed:
        raise ValueError(f"{markers}: {listed} markers, {len(entries)} of them read")
    if listed != count:
        raise ValueError(f"{markers}: {listed} markers against the log's count of {count}")
    found = 0
    for kind, sources in entries:
        names = [re.sub(r"^(net|inst):", "", source) for source in sources.split()]
        if kind.strip() == marker and len(names) == 1 and names[0] in cut:
            found += 1
    return found, len(cut)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, action="append",
                        help="router log, once for each stage that routes, in flow order; the first must hold a count")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--prefix", default="", help="put before the pending keys, for a layout other than the flow's")
    parser.add_argument("--markers", help="the checker's marker report of the last log")
    parser.add_argument("--cut-nets", help="report of the nets that a metal-only change cut back from lost pins")
    parser.add_argument("--dead-end-marker", help="the checker's name for a wire end that meets nothing")
    args = parser.parse_args()
    if not (bool(args.markers) == bool(args.cut_nets) == bool(args.dead_end_marker)):
        print("check_route: FAIL: --markers, --cut-nets and --dead-end-marker go together")
        return 1

    # a later stage that routes nothing leaves the count of the one before it
    violations = None
    for number, log in enumerate(args.log):
        try:
            text = open(log).read()
        except OSError as error:
            print(f"check_route: FAIL: {error}")
            return 1
        counts = re.findall(r"Number of violations = (\d+)", text)
        if not counts and number == 0:
            print(f"check_route: FAIL: {log} has no violation count")
            return 1
        if counts:
            violations = int(counts[-1])
    if args.markers:
        try:
            kept, cut = dead_ends(args.markers, args.cut_nets, violations, args.dead_end_marker)
        except (OSError, ValueError) as error:
            print(f"check_route: FAIL: {error}")
            return 1
        print(f"check_route: {kept} dead ends of kept wires on {cut} cut nets, not counted")
        violations -= kept
    try:
        opens, nets = unrouted_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL: {error}")
        return 1
    print(f"check_route: {nets} nets read, {len(opens)} without wires")
    for name in opens[:10]:
        print(f"check_route: unrouted {name}")
    opens = len(opens)

    pending = set()
    try:
        for line in open(args.pending):
            line = line.strip()
            if line and not line.startswith("#"):
                pending.add(line.split()[0])
    except FileNotFoundError:
        pass

    errors = []
    for key, figure in ((args.prefix + "routed_drc", violations), (args.prefix + "routed_opens", opens)):
        print(f"check_route: {key} {figure}{' (pending)' if key in pending else ''}")
        if figure and key not in pending:
            errors.append(f"{key}: {figure}, not in pending")
        elif not figure and key in pending:
            errors.append(f"{key} is met but still pending")
    for error in errors:
        print(f"check_route: FAIL: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
