#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a Verilog netlist or a DEF file (taps and fill aside).

Exits with status 1 above the limit, and with status 2 when the file can't be read or holds no cells.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_CELL = re.compile(r"^\s*(\S+)_ASAP7_75t_(R|L|SL)\s+\S", re.MULTILINE)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(R|L|SL)\s", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    status = 0
    for path in args.netlists:
        try:
            text = path.read_text()
        except OSError as error:
            print(f"slvt: FAIL  {path}: {error}")
            status = max(status, 2)
            continue
        pattern = VERILOG_CELL
        if path.suffix == ".def":
            start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
            text = text[start:end] if start >= 0 else ""
            pattern = DEF_CELL
        counts = Counter(flavour for name, flavour in pattern.findall(text) if not name.startswith(PHYSICAL))
        total = sum(counts.values())
        if not total:
            print(f"slvt: FAIL  {path}: no standard cells found")
            status = max(status, 2)
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"slvt: {verdict}  {path}: {share:.1f}% SLVT of {total} cells "
              f"(LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; limit {args.limit:g}%)")
        if share > args.limit:
            status = max(status, 1)
    sys.exit(status)


if __name__ == "__main__":
    main()
