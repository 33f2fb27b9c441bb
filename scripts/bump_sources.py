#!/usr/bin/env python3
"""Print the [power] feed points of the top's sign-off configuration from the straps of a DEF."""
import argparse
import itertools
import math
import re

ROW_PITCH = 27.0
PAD = 16.0
PAD_POINTS = (-6.0, 0.0, 6.0)
CLEARANCE = 27.0


def straps(path, layer="M9"):
    """{net: sorted centres of the layer's stripes, in um}, and the die height.

    M9 runs vertically, so its centres are x; M8 runs horizontally, so its centres are y.
    """
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = float(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1)) / units
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    start = r"\( (\d+) \d+ \)" if layer == "M9" else r"\( \d+ (\d+) \)"
    stripe = layer + r" \d+ \+ SHAPE STRIPE " + start + r" \( \d+ \d+ \)"
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        centres = {float(c) / units for c in re.findall(stripe, block)}
        if centres:
            found[net] = sorted(centres)
    return found, height


def alternate(path):
    """Rows 27 um apart from 13.5 um up, each on every second M9 strap of its net."""
    found, height = straps(path)
    rows = int(height // ROW_PITCH)
    sites = {}
    for net, phase in (("VDD", 0), ("VSS", 1)):
        sites[net] = [(x, ROW_PITCH / 2 + row * ROW_PITCH)
                      for row in range(phase, rows, 2) for x in found[net][phase::2]]
    return sites


def columns(path):
    """Both nets on every second M9 strap pair, from the second: these pairs run over the tiles'
    centre lines, where sign-off puts each tile's current. VDD and VSS take turns every 27 um.
    """
    found, height = straps(path)
    across, _ = straps(path, "M8")
    pairs = list(zip(found["VDD"], found["VSS"]))[1::2]

    # A bump's current reaches M8 only through the V8 arrays, so a VSS row stands midway between
    # two VSS M8 straps and its outer feed points land 0.6 um from them. VSS limits the drop,
    # since its M7 strap runs 0.8 um beside the tile's centre line.
    middles = [(below + above) / 2 for below, above in zip(across["VSS"], across["VSS"][1:])]
    low, high = PAD / 2, height - PAD / 2
    middles = [y for y in middles if low <= y <= high]
    targets = itertools.takewhile(lambda y: y <= high, itertools.count(middles[0], 2 * ROW_PITCH))
    vss_rows = [min(middles, key=lambda y: abs(y - target)) for target in targets]
    vdd_rows = [y + ROW_PITCH for y in vss_rows]
    if vss_rows[0] - ROW_PITCH >= low:
        vdd_rows.insert(0, vss_rows[0] - ROW_PITCH)
    vdd_rows = [y for y in vdd_rows if y <= high]

    return {"VDD": [(vdd, y) for y in vdd_rows for vdd, _ in pairs],
            "VSS": [(vss, y) for y in vss_rows for _, vss in pairs]}


PATTERNS = {"alternate": alternate, "columns": columns}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--pattern", choices=PATTERNS, default="alternate",
                        help="alternate: every second strap of each net in every row of its net (default); "
                             "columns: both nets on the strap pairs over the tiles' centre lines")
    args = parser.parse_args()
    sites = PATTERNS[args.pattern](args.def_file)

    bumps = [(x, y) for net in sites for x, y in sites[net]]
    closest = min(math.dist(a, b) for a, b in itertools.combinations(bumps, 2))
    if closest < CLEARANCE:
        raise SystemExit(f"bump_sources: two bumps stand {closest:.2f} um apart, under {CLEARANCE} um")

    print("# Feed points: bumps on the M9 straps, written by scripts/bump_sources.py from the final DEF.")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:.3f}, {y + dy:.2f}]' for x, y in sites[net] for dy in PAD_POINTS]
        print(f"sources.{net} = [")
        for at in range(0, len(points), 4):
            print("    " + ", ".join(points[at:at + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
