#!/usr/bin/env python3
"""Design descriptions of the 1.125 GHz grade, the compact derivative and the low-power layout,
written from those of the 1.0625 GHz grade."""
import argparse
import json
import sys

# description of the 1.0625 GHz level, of the grade's level, and the grade's compute period (ns)
GRADES = {
    "1125": [("design.json", "designs/rxdsp_1125.json"), ("designs/rxdsp_tile.json", "designs/rxdsp_tile_1125.json")],
    "compact": [("design.json", "designs/rxdsp_compact.json"),
                ("designs/rxdsp_tile.json", "designs/rxdsp_tile_compact.json")],
    "lp": [("design.json", "designs/rxdsp_lp.json"), ("designs/rxdsp_tile.json", "designs/rxdsp_tile_lp.json")],
}
PERIODS_NS = {"1125": 0.888, "compact": 0.941, "lp": 0.941}


def grade_description(source, period_ns):
    with open(source) as handle:
        description = json.load(handle)
    clocks = [clock for clock in description["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_designs: {source} has {len(clocks)} clk entries, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(description, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the committed files, write nothing")
    args = parser.parse_args()
    differs = 0
    for grade, pairs in GRADES.items():
        for source, target in pairs:
            text = grade_description(source, PERIODS_NS[grade])
            if args.check:
                try:
                    with open(target) as handle:
                        same = handle.read() == text
                except FileNotFoundError:
                    same = False
                print(f"{'same' if same else 'DIFFERS'}  {target}")
                differs += not same
            else:
                with open(target, "w") as handle:
                    handle.write(text)
                print(f"wrote {target}")
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main())
