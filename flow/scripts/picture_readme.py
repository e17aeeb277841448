#!/usr/bin/env python3
"""Draw the small layout picture of the README from the routed DEF."""

import argparse
import re
import sys

from congestion_map import write_png

SPARE_PREFIX = "spare_"
HIDDEN_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

CELL_SHADE_EMPTY = 250
CELL_SHADE_FULL = 150
DENSITY_RADIUS = 2
MACRO_FILL = (160, 178, 210)
MACRO_EDGE = (30, 50, 100)
PIN_WINDOW = (0, 150, 70)
PIN_WINDOW_DEPTH = 60
SPARE_MARK = (220, 0, 0)
SPARE_SIZE = 5


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and words and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    done = set()
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                entry = ""
            elif words[0] == "END" and words[1:2] == [section]:
                done.add(section)
                section = None
                if done == {"COMPONENTS", "PINS"}:
                    break
            elif section:
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                name = entry.split()[1]
                placed = PLACEMENT.search(entry)
                if section == "COMPONENTS" and placed:
                    master = entry.split()[2]
                    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                    components.append((name, master, x, y, placed.group(3)))
                elif section == "PINS" and placed and not re.search(r"USE\s+(POWER|GROUND)", entry):
                    pins.append((int(placed.group(1)) / units, int(placed.group(2)) / units))
                entry = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    if done != {"COMPONENTS", "PINS"}:
        sys.exit(f"{path}: no complete COMPONENTS and PINS sections")
    return die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--margin", type=float, default=40.0)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, pins = read_def(args.def_file)
    left, bottom = die[0] - args.margin, die[1] - args.margin
    top = die[3] + args.margin
    scale = args.width / (die[2] - die[0] + 2 * args.margin)
    width = args.width
    height = round((top - bottom) * scale)

    def column_of(x):
        return min(width - 1, max(0, int((x - left) * scale)))

    def row_of(y):
        return min(height - 1, max(0, int((top - y) * scale)))

    # sort instances
    cells = []
    macros = []
    spares = []
    for name, master, x, y, orientation in components:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"no LEF size for {master}")
        kind = masters[master]["class"].split()
        cell_width, cell_height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if kind[:1] == ["BLOCK"]:
            macros.append(box)
        elif len(kind) > 1 and kind[1] in HIDDEN_CLASSES:
            continue
        else:
            cells.append(box)
            if name.startswith(SPARE_PREFIX):
                spares.append(box)
    if not cells:
        sys.exit(f"{args.def_file}: no placed standard cells")

    # Each cell's area is shared among the pixels that it overlaps. Binning by the cell
    # centre alone beats against the row pitch and draws a checkerboard.
    area = [0.0] * (width * height)
    for x0, y0, x1, y1 in cells:
        for column in range(column_of(x0), column_of(x1) + 1):
            pixel_left = left + column / scale
            overlap_x = min(x1, pixel_left + 1 / scale) - max(x0, pixel_left)
            for row in range(row_of(y1), row_of(y0) + 1):
                pixel_top = top - row / scale
                overlap_y = min(y1, pixel_top) - max(y0, pixel_top - 1 / scale)
                if overlap_x > 0 and overlap_y > 0:
                    area[row * width + column] += overlap_x * overlap_y

    # density over a small window, drawn in gray
    window = (2 * DENSITY_RADIUS + 1) ** 2 / scale ** 2
    across = [0.0] * (width * height)
    for row in range(height):
        for column in range(width):
            low, high = max(0, column - DENSITY_RADIUS), min(width, column + DENSITY_RADIUS + 1)
            across[row * width + column] = sum(area[row * width + low:row * width + high])
    pixels = bytearray([255] * (width * height * 3))
    for row in range(height):
        low, high = max(0, row - DENSITY_RADIUS), min(height, row + DENSITY_RADIUS + 1)
        for column in range(width):
            total = sum(across[other * width + column] for other in range(low, high))
            if total > 0:
                density = min(1.0, total / window)
                shade = round(CELL_SHADE_EMPTY - (CELL_SHADE_EMPTY - CELL_SHADE_FULL) * density)
                at = (row * width + column) * 3
                pixels[at:at + 3] = bytes((shade, shade, shade))

    def fill(column0, row0, column1, row1, colour):
        for row in range(max(0, row0), min(height, row1 + 1)):
            for column in range(max(0, column0), min(width, column1 + 1)):
                at = (row * width + column) * 3
                pixels[at:at + 3] = bytes(colour)

    def frame(x0, y0, x1, y1, colour):
        column0, column1 = column_of(x0), column_of(x1)
        row0, row1 = row_of(y1), row_of(y0)
        fill(column0, row0, column1, row0, colour)
        fill(column0, row1, column1, row1, colour)
        fill(column0, row0, column0, row1, colour)
        fill(column1, row0, column1, row1, colour)

    # macros
    for x0, y0, x1, y1 in macros:
        fill(column_of(x0), row_of(y1), column_of(x1), row_of(y0), MACRO_FILL)
        frame(x0, y0, x1, y1, MACRO_EDGE)

    # pin windows, one band a side from the first pin to the last
    spans = {}
    for x, y in pins:
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        along = x if side in ("north", "south") else y
        low, high = spans.get(side, (along, along))
        spans[side] = (min(low, along), max(high, along))
    for side, (low, high) in spans.items():
        band = {
            "north": (low, die[3] - PIN_WINDOW_DEPTH, high, die[3]),
            "south": (low, die[1], high, die[1] + PIN_WINDOW_DEPTH),
            "west": (die[0], low, die[0] + PIN_WINDOW_DEPTH, high),
            "east": (die[2] - PIN_WINDOW_DEPTH, low, die[2], high),
        }[side]
        fill(column_of(band[0]), row_of(band[3]), column_of(band[2]), row_of(band[1]), PIN_WINDOW)

    # spare cells
    half = SPARE_SIZE // 2
    for x0, y0, x1, y1 in spares:
        column, row = column_of((x0 + x1) / 2), row_of((y0 + y1) / 2)
        fill(column - half, row - half, column + half, row + half, SPARE_MARK)

    frame(*die, (0, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} px, {len(cells)} cells, {len(spares)} spare cells, "
          f"{len(macros)} macros, {len(pins)} signal pins")


if __name__ == "__main__":
    main()
