#!/usr/bin/env python3
"""Placed cells of the routed top and tile by kind, and the whole design against the plan."""

import argparse
import re
import sys
from collections import Counter

# About 24,000 cells a tile and 12,500 for the top's own logic, some 205,000 in all
PLAN = 205000
TILES = 8

KINDS = [
    ("fill", re.compile(r"^(DECAP|FILLER)")),
    ("taps", re.compile(r"^TAPCELL")),
    ("macros", re.compile(r"^(fakeram|rxdsp_tile)")),
]
NAMES = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|wire|fanout|split)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clk_)|_clock_buffer$")),
    ("north tile feeds", re.compile(r"_feed$")),
    ("port buffers", re.compile(r"_(input\d*|buffer)$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
]


def components(path):
    """(name, master) of each component in a DEF file."""
    found = []
    inside = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    found.append((fields[1].replace("\\", ""), fields[2]))
    except OSError as error:
        sys.exit(f"placed cells: {error}")
    if not found:
        sys.exit(f"placed cells: no components in {path}")
    return found


def kind(name, master):
    for label, pattern in KINDS:
        if pattern.match(master):
            return label
    # Hold repair resized some port buffers of the tile into HB delay cells.
    if master.startswith("HB"):
        return "hold buffers"
    for label, pattern in NAMES:
        if pattern.search(name):
            return label
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/rxdsp/final.def")
    parser.add_argument("--tile", default="build/rxdsp_tile/final.def")
    parser.add_argument("--out", default="build/analysis/placed_cells.txt")
    args = parser.parse_args()

    counts = {level: Counter(kind(*item) for item in components(path))
              for level, path in (("top", args.top), ("tile", args.tile))}
    if counts["top"]["macros"] != TILES:
        sys.exit(f"placed cells: the top holds {counts['top']['macros']} macros, not {TILES} tiles")

    labels = ["synthesized logic"] + [label for label, _ in NAMES] + ["fill", "taps", "macros"]
    lines = [f"{'kind':<20} {'top':>8} {'tile':>8} {'whole':>9}"]
    for label in labels:
        top, tile = counts["top"][label], counts["tile"][label]
        whole = top + TILES * tile if label != "macros" else 2 * TILES
        lines.append(f"{label:<20} {top:>8,} {tile:>8,} {whole:>9,}")
    placed = {level: sum(count[label] for label in labels[:-3]) for level, count in counts.items()}
    total = {level: placed[level] + count["fill"] + count["taps"] for level, count in counts.items()}
    whole = placed["top"] + TILES * placed["tile"]
    lines += [
        f"{'placed cells':<20} {placed['top']:>8,} {placed['tile']:>8,} {whole:>9,}",
        f"{'with fill and taps':<20} {total['top']:>8,} {total['tile']:>8,} "
        f"{total['top'] + TILES * total['tile']:>9,}",
        f"whole design against the plan's {PLAN:,}: {whole - PLAN:+,} ({100.0 * whole / PLAN - 100:+.1f}%)",
        "(whole = the top's own + 8 x the tile's; macros are the 16 SRAMs)",
    ]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
