#!/usr/bin/env python3
"""Picture of a congestion map (scripts/congestion_map.tcl) with the level's macros outlined."""

import argparse
import csv
import re
import struct
import zlib

# Usage in percent to colour: blue under 50, through green and yellow to red at 100 and over
SCALE = [(0, (40, 60, 160)), (50, (40, 150, 200)), (70, (60, 180, 80)), (85, (240, 210, 40)),
         (100, (220, 40, 30))]


def colour(value):
    if value >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, a), (high, b) in zip(SCALE, SCALE[1:]):
        if value < high:
            t = max(0.0, (value - low) / (high - low))
            return tuple(round(x + (y - x) * t) for x, y in zip(a, b))
    return SCALE[0][1]


def macros(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, float(x) / units, float(y) / units, width, height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def write_png(path, pixels, width, height, text):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\0" + text.encode()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv_file")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros to outline")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels a um")
    args = parser.parse_args()

    cells = []
    with open(args.csv_file) as handle:
        for row in csv.DictReader(handle):
            values = list(row.values())
            cells.append(tuple(float(v) for v in values[:5]))
    if not cells:
        raise SystemExit(f"congestion_image: {args.csv_file} holds no gcell")
    right = max(c[2] for c in cells)
    top = max(c[3] for c in cells)
    width, height = int(right * args.scale) + 1, int(top * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0)), min(height, int(y1))):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1))):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(rgb)

    # Gcells over a macro are drawn grey and left out of the figures, since its blockages fill them.
    boxes = macros(args.def_file, lef_sizes(args.lef))

    def covered(x0, y0, x1, y1):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        return any(x <= cx <= x + w and y <= cy <= y + h for _, x, y, w, h in boxes)

    open_cells = []
    for x0, y0, x1, y1, value in cells:
        if covered(x0, y0, x1, y1):
            rgb = (190, 190, 190)
        else:
            rgb = colour(value)
            open_cells.append(value)
        fill(x0 * args.scale, y0 * args.scale, x1 * args.scale + 1, y1 * args.scale + 1, rgb)
    for name, x, y, w, h in boxes:
        s = args.scale
        for x0, y0, x1, y1 in ((x, y, x + w, y + 0.3), (x, y + h - 0.3, x + w, y + h),
                               (x, y, x + 0.3, y + h), (x + w - 0.3, y, x + w, y + h)):
            fill(x0 * s, y0 * s, x1 * s + 1, y1 * s + 1, (0, 0, 0))

    values = sorted(open_cells)
    over = sum(v >= 100 for v in values)
    summary = (f"{len(values)} gcells outside macros, usage mean {sum(values) / len(values):.1f}%, "
               f"95th percentile {values[int(0.95 * (len(values) - 1))]:.1f}%, {over} at 100% or more")
    write_png(args.out, pixels, width, height, f"congestion map of {args.def_file}: {summary}")
    print(f"congestion_image: {summary}; wrote {args.out}")


if __name__ == "__main__":
    main()
