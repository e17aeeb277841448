#!/usr/bin/env python3
"""Put the routed wires of the changed nets into the DEF of the edit."""
import argparse
import re
import sys

VIA = re.compile(r'^(NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) (Via\d)(\S*)$')


def statements(wires):
    return re.split(r'\s+(?=NEW )', ' '.join(wires.split()))


def vias(wires):
    found = []
    for statement in statements(wires):
        match = VIA.match(statement)
        if match:
            found.append((match.group(5), int(match.group(3)), int(match.group(4))))
    return found


def without_doubled_vias(branch, old, reach):
    """Drops the branch's vias that land beside a via of the old wires on the same cut
    layer, where the two would overlap; the branch's metal then joins the old via's."""
    old_vias = vias(old)
    kept = []
    dropped = 0
    for statement in statements(branch):
        match = VIA.match(statement)
        if match and any(cut == match.group(5) and abs(x - int(match.group(3))) <= reach
                         and abs(y - int(match.group(4))) <= reach for cut, x, y in old_vias):
            dropped += 1
            continue
        kept.append(statement)
    return ' '.join(kept), dropped


def net_entries(path, names):
    entries = {}
    inside = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if current is None and line.lstrip().startswith('- '):
                name = line.split()[1]
                current = name if name in names else ''
                lines = []
            if current is not None:
                lines.append(line)
                if line.rstrip().endswith(';'):
                    if current:
                        entries[current] = lines
                    current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edit', required=True, help='DEF of the edited design')
    parser.add_argument('--routed', required=True, help='DEF in which the changed nets are routed')
    parser.add_argument('--nets', required=True, help='nets routed anew, one a line')
    parser.add_argument('--branches', required=True, help='lines of a branch net and the net that it joins')
    parser.add_argument('--out', required=True)
    parser.add_argument('--via-reach', type=int, default=400,
                        help='distance in database units within which two vias on one cut layer overlap')
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    joins = dict(line.split() for line in open(args.branches) if line.strip())
    routed = net_entries(args.routed, names | set(joins))
    branch_wires = {}
    for branch, name in joins.items():
        text = ''.join(routed.pop(branch, [])) if branch in routed else ''
        start = text.find('+ ROUTED')
        if start < 0:
            sys.exit(f"splice: branch {branch} of {name} has no wires")
        wires = text[start:].rstrip().rstrip(';').rstrip()
        if '\n  + ' in wires or ' + ' in wires.replace('+ ROUTED', '', 1):
            sys.exit(f"splice: branch {branch} has attributes after its wires")
        branch_wires[name] = 'NEW' + wires[len('+ ROUTED'):]
    old_wires = net_entries(args.edit, set(branch_wires))
    doubled = 0
    for name in branch_wires:
        text = ''.join(old_wires.get(name, []))
        start = text.find('+ ROUTED')
        if start < 0:
            sys.exit(f"splice: joined net {name} has no wires in the DEF of the edit")
        branch_wires[name], dropped = without_doubled_vias(branch_wires[name], text[start:].rstrip().rstrip(';'),
                                                           args.via_reach)
        doubled += dropped
    names -= set(joins)
    missing = names - set(routed)
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not in the routed DEF, such as {sorted(missing)[0]}")

    replaced = 0
    joining = None
    inside = False
    skipping = False
    with open(args.edit) as edit, open(args.out, 'w') as out:
        for line in edit:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                inside = False
            if inside and not skipping and line.lstrip().startswith('- '):
                name = line.split()[1]
                if name in branch_wires:
                    joining = name
                if name in names:
                    out.writelines(routed.pop(name))
                    replaced += 1
                    skipping = not line.rstrip().endswith(';')
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(';')
                continue
            if inside and joining and line.rstrip().endswith(';'):
                out.write(line.rstrip()[:-1].rstrip() + '\n    ' + branch_wires.pop(joining) + ' ;\n')
                joining = None
                continue
            out.write(line)
    if branch_wires:
        sys.exit(f"splice: {len(branch_wires)} joined nets are not in the DEF of the edit")
    if routed:
        sys.exit(f"splice: {len(routed)} changed nets are not in the DEF of the edit, such as {sorted(routed)[0]}")
    print(f"splice: {replaced} nets replaced, {len(joins)} branches joined, {doubled} doubled vias dropped")


if __name__ == '__main__':
    main()
