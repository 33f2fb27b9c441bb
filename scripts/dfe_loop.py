#!/usr/bin/env python3
"""Setup slack of the DFE loop register in each tile, from the flat timing report."""

import argparse
import os
import re
import sys

LINE = re.compile(r"^(func|shift)\s+(SS|FF)\s+(u_tile\d)\s+DFE loop setup slack\s+(-?[\d.]+) ps$")
TILES = [f"u_tile{index}" for index in range(8)]
COLUMNS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]


def fail(message):
    sys.exit(f"dfe loop: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/rxdsp/flat/flat_timing.txt")
    parser.add_argument("--out", default="build/analysis/dfe_loop.txt")
    parser.add_argument("--netlists", nargs=2, default=["build/rxdsp/final.v", "build/rxdsp_tile/final.v"])
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(str(error))
    # A netlist written again after the report may still be the same, so this is only a note.
    for netlist in args.netlists:
        if os.path.exists(netlist) and os.path.getmtime(netlist) > os.path.getmtime(args.report):
            print(f"dfe loop: note that {args.report} is older than {netlist}", file=sys.stderr)

    slack = {}
    for line in lines:
        found = LINE.match(line.strip())
        if found:
            mode, corner, tile, value = found.groups()
            slack[(tile, mode, corner)] = float(value)
    missing = [f"{tile} {mode} {corner}" for tile in TILES for mode, corner in COLUMNS if (tile, mode, corner) not in slack]
    if missing:
        fail(f"no DFE loop slack in {args.report} for {', '.join(missing)}")

    rows = [f"{'tile':<8}" + "".join(f"{mode + ' ' + corner:>12}" for mode, corner in COLUMNS)]
    for tile in TILES:
        rows.append(f"{tile:<8}" + "".join(f"{slack[(tile, mode, corner)]:>12.1f}" for mode, corner in COLUMNS))
    spread = [max(slack[(tile, *column)] for tile in TILES) - min(slack[(tile, *column)] for tile in TILES)
              for column in COLUMNS]
    rows.append(f"{'spread':<8}" + "".join(f"{value:>12.1f}" for value in spread))
    text = f"DFE loop (u_dfe_loop.last_level*) setup slack in ps, flat timing from {args.report}\n" + "\n".join(rows) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
