#!/usr/bin/env python3
"""Compare two abstract LEF views of one block: the same pins with the same shapes, and the
same obstructions and header, whatever order the writer put the pins in. With --pins-only
the obstructions and antenna figures may differ, as between two layouts of one outline and
pin plan."""
import argparse
import re
import sys


def parts(path, pins_only=False):
    text = open(path).read()
    if pins_only:
        # antenna figures follow each layout's own wiring behind the pin
        text = re.sub(r'^ +ANTENNA\w+ .*;\n', '', text, flags=re.M)
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r'^  PIN (\S+)\n.*?^  END \1\n', '', text, flags=re.M | re.S)
    if not pins or 'MACRO' not in rest:
        raise ValueError(f"{path}: no macro with pins")
    if pins_only:
        rest, count = re.subn(r'^  OBS\n.*?^  END\n', '', rest, flags=re.M | re.S)
        if count != 1:
            raise ValueError(f"{path}: {count} obstruction blocks, not one")
    return pins, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('changed')
    parser.add_argument('base')
    parser.add_argument('--pins-only', action='store_true', help="leave the obstructions out")
    args = parser.parse_args()
    try:
        changed, changed_rest = parts(args.changed, args.pins_only)
        base, base_rest = parts(args.base, args.pins_only)
    except (OSError, ValueError) as error:
        print(f"compare_abstracts: FAIL: {error}")
        return 1
    faults = []
    for name in sorted(set(changed) | set(base)):
        if name not in base:
            faults.append(f"pin {name} is new")
        elif name not in changed:
            faults.append(f"pin {name} is gone")
        elif changed[name] != base[name]:
            faults.append(f"pin {name} differs")
    if changed_rest != base_rest:
        faults.append("the header differs" if args.pins_only else "the header or the obstructions differ")
    for fault in faults[:20]:
        print(f"compare_abstracts: {fault}")
    if faults:
        print(f"compare_abstracts: FAIL, {len(faults)} differences")
        return 1
    if args.pins_only:
        print(f"compare_abstracts: {len(changed)} pins, their shapes and the header are those of the base")
    else:
        print(f"compare_abstracts: {len(changed)} pins, their shapes and the obstructions are those of the base")
    return 0


if __name__ == '__main__':
    sys.exit(main())
