#!/usr/bin/env python3
"""Compare two abstract LEF views of one block: the same pins with the same shapes, and the
same obstructions and header, whatever order the writer put the pins in."""
import argparse
import re
import sys


def parts(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n.*?^  END \1\n', text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r'^  PIN (\S+)\n.*?^  END \1\n', '', text, flags=re.M | re.S)
    if not pins or 'MACRO' not in rest:
        raise ValueError(f"{path}: no macro with pins")
    return pins, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('changed')
    parser.add_argument('base')
    args = parser.parse_args()
    try:
        changed, changed_rest = parts(args.changed)
        base, base_rest = parts(args.base)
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
        faults.append("the header or the obstructions differ")
    for fault in faults[:20]:
        print(f"compare_abstracts: {fault}")
    if faults:
        print(f"compare_abstracts: FAIL, {len(faults)} differences")
        return 1
    print(f"compare_abstracts: {len(changed)} pins, their shapes and the obstructions are those of the base")
    return 0


if __name__ == '__main__':
    sys.exit(main())
