#!/usr/bin/env python3
"""Lists the mask layers on which two GDS files of one block differ, and holds them to
the layers that a change may use, or to a row of the pending list.

Both layouts are compared cell by cell: every cell's own shapes layer by layer, and
every cell's instances with their transformations. A layer differs where the shapes
differ, directly or through an instance of a cell that holds it.
"""
import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def instances(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b)))
    return sorted(found)


def cell_layers(layout, cell, cache):
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = layers
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map, for layer names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="names of the layers that may differ")
    parser.add_argument("--key", required=True, help="the pending list's key for a miss")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    names = {}
    for line in open(args.map):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            try:
                names.setdefault((int(words[2]), int(words[3])), words[0])
            except ValueError:
                pass

    base = read(args.base)
    changed = read(args.changed)
    differing = {}
    cache_base = {}
    cache_changed = {}
    base_cells = {cell.name: cell for cell in base.each_cell()}
    for cell in changed.each_cell():
        other = base_cells.get(cell.name)
        if other is None:
            for layer in cell_layers(changed, cell, cache_changed):
                differing.setdefault(layer, []).append(f"cell {cell.name} is new")
            continue
        layers = set()
        for index in list(changed.layer_indexes()):
            info = changed.get_info(index)
            layers.add((info.layer, info.datatype))
        for layer, datatype in sorted(layers):
            mine = db.Region(cell.shapes(changed.layer(layer, datatype)))
            other_index = base.find_layer(layer, datatype)
            theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
            difference = mine ^ theirs
            if not difference.is_empty():
                differing.setdefault((layer, datatype), []).append(
                    f"{cell.name}: {difference.count()} polygons, {difference.area() / 1e6:.3f} um2")
        if instances(cell) != instances(other):
            before = set(instances(other))
            after = set(instances(cell))
            for entry in before ^ after:
                target = changed.cell(entry[0]) or base.cell(entry[0])
                layout = changed if changed.cell(entry[0]) else base
                for layer in cell_layers(layout, target, cache_changed if layout is changed else cache_base):
                    differing.setdefault(layer, []).append(f"{cell.name}: instance of {entry[0]} at {entry[1]}")
    for name in base_cells:
        if changed.cell(name) is None:
            for layer in cell_layers(base, base_cells[name], cache_base):
                differing.setdefault(layer, []).append(f"cell {name} is gone")

    with open(args.out, "w") as report:
        report.write(f"masks that differ between {args.base} and {args.changed}\n")
        for layer in sorted(differing):
            entries = differing[layer]
            report.write(f"{names.get(layer, '?'):12s} {layer[0]:3d}/{layer[1]:<3d} {len(entries):6d} differences, "
                         f"such as {entries[0]}\n")
        if not differing:
            report.write("none\n")
    print(open(args.out).read(), end="")

    others = sorted(names.get(layer, f"{layer[0]}/{layer[1]}") for layer in differing
                    if names.get(layer) not in args.allowed)
    pending = set()
    try:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    except FileNotFoundError:
        pass
    listed = args.key in pending
    print(f"masks: {len(differing)} layers differ, {len(others)} outside {' '.join(args.allowed)}"
          f"{' (pending)' if listed else ''}")
    if others and not listed:
        print(f"masks: FAIL, {' '.join(others)} differ and {args.key} is not pending")
        return 1
    if not others and listed:
        print(f"masks: FAIL, {args.key} is met but still pending")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
