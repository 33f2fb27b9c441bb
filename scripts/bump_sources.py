#!/usr/bin/env python3
"""Print the [power] feed points of the top for signoff/rxdsp.toml from the M9 straps of a DEF.

Bumps stand in rows 27 um apart that take VDD and VSS in turn, on every second strap of their
net (43.2 um apart along a row). Each bump is a 16 um pad, and it feeds its strap at three
points under the pad.
"""
import re
import sys

ROW_PITCH = 27.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def straps(path):
    """{net: sorted x of the M9 stripes, in um}, and the die height."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = float(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1)) / units
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        xs = {float(x) / units for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)", block)}
        if xs:
            found[net] = sorted(xs)
    return found, height


def main():
    found, height = straps(sys.argv[1])
    rows = int(height // ROW_PITCH)
    print("# Feed points: bumps on the M9 straps, written by scripts/bump_sources.py from the final DEF.")
    print("[power]")
    for net, phase in (("VDD", 0), ("VSS", 1)):
        points = []
        columns = found[net][phase::2]
        for row in range(phase, rows, 2):
            y = ROW_PITCH / 2 + row * ROW_PITCH
            for x in columns:
                points.extend(f'["M9", {x:.3f}, {y + dy:.2f}]' for dy in PAD_POINTS)
        print(f"sources.{net} = [")
        for at in range(0, len(points), 4):
            print("    " + ", ".join(points[at:at + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
