#!/usr/bin/env python3
"""Registers on the free-running clock whose output rarely changes, from a sign-off run's
activity and instance power: the case for clock gating in the RTL."""
import argparse
import collections
import csv
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--share", type=float, default=0.02,
                        help="a register is held if its output toggles on fewer than this share of clock edges")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    density = {}
    with open(args.activity) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
    if args.clock not in density:
        sys.exit(f"held registers: no activity of {args.clock} in {args.activity}")
    clock = density[args.clock]

    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    unread = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row["cell"].startswith(("SDFH", "DFF")):
                continue
            name = row["instance"]
            clock_pin = density.get(name + ".CLK")
            output = density.get(name + ".QN", density.get(name + ".Q"))
            if clock_pin is None or output is None:
                unread += 1
                continue
            if clock_pin < 0.9 * clock:
                continue
            unit = name.split(".")[0] if "." in name else re.sub(r"\[.*", "", name)
            power = float(row["total_w"]) * 1e3
            group = groups[unit]
            group[2] += 1
            group[3] += power
            if output < args.share * clock:
                group[0] += 1
                group[1] += power
    if unread:
        sys.exit(f"held registers: {unread} registers without clock or output activity")
    if not groups:
        sys.exit("held registers: no register on the free-running clock")

    held = sum(group[0] for group in groups.values())
    held_mw = sum(group[1] for group in groups.values())
    free = sum(group[2] for group in groups.values())
    free_mw = sum(group[3] for group in groups.values())
    lines = [f"registers on the free-running clock: {free} ({free_mw:.3f} mW); of them, output toggling on "
             f"under {100 * args.share:g}% of clock edges: {held} ({held_mw:.3f} mW)",
             f"{'unit':28s} {'held':>6s} {'mW':>7s} {'free':>6s} {'mW':>7s}"]
    for unit, group in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:28s} {group[0]:6d} {group[1]:7.3f} {group[2]:6d} {group[3]:7.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
