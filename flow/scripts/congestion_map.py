#!/usr/bin/env python3
"""Draw the global router's overflow over the floorplan as a small PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    units = 1000
    die = None
    macros = []
    pins = []
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(RM_\S+).*(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    macros.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
            elif section == "pins":
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    pin_name = named.group(1)
                placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and pin_name:
                    pins.append((pin_name, int(placed.group(1)) / units, int(placed.group(2)) / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_overflow(path):
    cells = []
    usage = capacity = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box:
                if usage is None:
                    sys.exit(f"{path}: a box without usage and capacity")
                cells.append(tuple(float(value) for value in box.groups()) + (usage - capacity,))
                usage = capacity = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, macros, pins = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    overflow = read_overflow(args.report)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, blend=1.0):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale + 0.5)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale + 0.5)))
        for row in range(top, bottom):
            for column in range(left, right):
                at = (row * width + column) * 3
                for channel in range(3):
                    pixels[at + channel] = round(pixels[at + channel] * (1 - blend) + colour[channel] * blend)

    # outline and macros
    fill(die[0], die[1], die[2], die[1] + 1 / scale, (0, 0, 0))
    fill(die[0], die[3] - 1 / scale, die[2], die[3], (0, 0, 0))
    fill(die[0], die[1], die[0] + 1 / scale, die[3], (0, 0, 0))
    fill(die[2] - 1 / scale, die[1], die[2], die[3], (0, 0, 0))
    for master, x, y in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        fill(x, y, x + macro_width, y + macro_height, (170, 170, 200))

    # overflow, darker where more tracks are missing
    worst = max([cell[4] for cell in overflow], default=1)
    for x0, y0, x1, y1, missing in overflow:
        strength = 0.35 + 0.65 * min(1.0, max(0.0, missing / worst))
        fill(x0 - 3, y0 - 3, x1 + 3, y1 + 3, (220, 0, 0), strength)

    # pins
    for name, x, y in pins:
        fill(x - 4, y - 4, x + 4, y + 4, (0, 120, 0))

    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} px, {len(overflow)} overflowing gcell edges, worst {worst} tracks")


if __name__ == "__main__":
    main()
