#!/usr/bin/env python3
"""Open the supply straps in the obstruction of a block abstract."""
import argparse
import re
import sys
from pathlib import Path

# write_abstract_lef either blocks a used layer over the whole outline or grows and merges
# its shapes, and both cover the supply straps on their own layer. It has no option to leave
# pins out, so the obstruction on each supply pin layer is cut here instead.


def microns(value, scale):
    return round(float(value) * scale)


def text_of(value, scale):
    return f"{value / scale:.4f}".rstrip("0").rstrip(".")


def supply_shapes(lines, scale):
    shapes = {}
    pin = None
    supply = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, supply, layer = words[1], False, None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif pin and supply and words[0] == "LAYER":
            layer = words[1]
        elif pin and supply and words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (microns(value, scale) for value in words[-5:-1])
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def blocked_rows(straps, clearance, height):
    covered = sorted((max(0, y1 - clearance), min(height, y2 + clearance)) for _, y1, _, y2 in straps)
    rows = []
    bottom = 0
    for low, high in covered:
        if low > bottom:
            rows.append((bottom, low))
        bottom = max(bottom, high)
    if bottom < height:
        rows.append((bottom, height))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--clearance", type=float, required=True, help="obstruction to strap, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines(keepends=True)
    text = "".join(lines)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not units or not size:
        sys.exit(f"abstract_supply: {args.lef} has no UNITS or SIZE")
    scale = int(units.group(1))
    width, height = microns(size.group(1), scale), microns(size.group(2), scale)
    clearance = microns(args.clearance, scale)

    shapes = supply_shapes(lines, scale)
    if not shapes:
        sys.exit(f"abstract_supply: {args.lef} has no supply pin shapes")
    for layer, boxes in shapes.items():
        for x1, y1, x2, y2 in boxes:
            if x2 - x1 <= y2 - y1:
                sys.exit(f"abstract_supply: supply shape on {layer} at x = {text_of(x1, scale)} is not a "
                         "horizontal strap")

    # Each opening spans the whole width, so that SoC metal on the same layer can run
    # onto a strap from the west or east edge. No layer lies above the straps to drop from.
    output = []
    inside = False
    layer = None
    cut = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer in shapes:
            box = [microns(value, scale) for value in words[-5:-1]]
            if box != [0, 0, width, height] or layer in cut:
                sys.exit(f"abstract_supply: {layer} is not blocked over exactly the outline: {line.strip()}")
            indent = line[:len(line) - len(line.lstrip())]
            for bottom, top in blocked_rows(shapes[layer], clearance, height):
                output.append(f"{indent}RECT  0 {text_of(bottom, scale)} {text_of(width, scale)} "
                              f"{text_of(top, scale)} ;\n")
            cut.add(layer)
            continue
        output.append(line)

    missing = sorted(set(shapes) - cut)
    if missing:
        sys.exit(f"abstract_supply: no obstruction on {', '.join(missing)} to cut")
    Path(args.out).write_text("".join(output))
    for layer in sorted(cut):
        print(f"abstract_supply: {layer} opened along {len(shapes[layer])} supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
