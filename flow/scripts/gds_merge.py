#!/usr/bin/env python3
"""Streams the routed DEF to GDS and merges in the layouts of the kit's cells and macros."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # def with wires, pins and labels
    # The kit's map puts pin shapes on the drawing and the pin datatype, and pin names
    # as labels, which LVS needs to find the ports.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell and macro layouts
    # Each cell that the DEF names is replaced by the kit's own layout of it.
    wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = wanted.get(source.name)
            if target is None or source.name in found:
                continue
            target.clear()
            target.copy_tree(source)
            found.add(source.name)

    # every macro of the LEF that the DEF uses must have come from the kit
    macros = set()
    for path in args.lef:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
    missing = sorted(name for name in wanted if name in macros and name not in found)
    if missing:
        print("no layout for: " + " ".join(missing), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(found)} cells from the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
