#!/usr/bin/env python3
"""Derive the tile's minimum input budget from the top's layout.

For each tile input pin P of each tile k, at each corner and mode, the budget that the top
guarantees is the minimum input delay d (at the tile's mean clock arrival, as the tile's
constraints count it) at which the tile alone would read the same hold slack as the flat design:
slack_tile(d) = slack_tile(0) + d, so d*(P, k) = slack_flat(P, k) - slack_tile(P), with the tile
timed under its own constraints, whose minimum input delay is 0. One budget serves all eight
tiles, so the least d* over every pin, tile, corner and mode is the guarantee, and the budget in
use may not exceed it. What it leaves below the guarantee is reported as the margin.

Usage: tile_input_budget.py REPORT [--use GROUP=PS]... MODE:CORNER:TILE_FILE:FLAT_FILE...
Pins are grouped as scan_in and functional (all others). --use names a budget in use for a group;
the script then fails if the group's least d* on this layout lies below it, or if a group has no
budget in use. It also fails if a
pin that the tile alone times has no hold path in the flat design, or if nothing was read.
"""
import sys


def read_pairs(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def main():
    report = sys.argv[1]
    rest = sys.argv[2:]
    used = {}
    while rest and rest[0] == "--use":
        group, value = rest[1].split("=")
        used[group] = float(value)
        rest = rest[2:]
    rows = []
    missing = []
    for spec in rest:
        mode, corner, tile_file, flat_file = spec.split(":")
        alone = read_pairs(tile_file)
        for line in open(flat_file):
            c, tile, port, slack = line.split()
            if c != corner or port not in alone:
                continue
            if slack == "none":
                missing.append("%s %s %s/%s" % (mode, corner, tile, port))
                continue
            rows.append((float(slack) - alone[port], mode, corner, tile, port, float(slack), alone[port]))
    if not rows:
        sys.exit("tile_input_budget: no pin was read")
    rows.sort()
    least = rows[0]
    by_group = {}
    for row in rows:
        group = "scan_in" if row[4].startswith("scan_in") else "functional"
        if group not in by_group:
            by_group[group] = row
    failed = []
    groups = {}
    for d, mode, corner, tile, port, flat, alone in rows:
        name = port.split("[")[0]
        key = (name, mode, corner)
        if key not in groups or d < groups[key][0]:
            groups[key] = (d, tile, port)
    with open(report, "w") as out:
        out.write("# tile input budget: d* = flat hold slack - the tile's own hold slack (ps), per pin\n")
        out.write("least d* %.2f ps at %s %s %s/%s (flat %.2f, tile alone %.2f)\n" % (
            least[0], least[1], least[2], least[3], least[4], least[5], least[6]))
        for group, row in sorted(by_group.items()):
            line = "group %-10s least %8.2f ps at %s %s %s/%s" % (group, row[0], row[1], row[2], row[3], row[4])
            if group in used:
                ok = row[0] >= used[group]
                line += ", in use %g ps, margin %.2f ps: %s" % (used[group], row[0] - used[group], "ok" if ok else "FAIL")
            else:
                ok = False
                line += ", no budget in use: FAIL"
            if not ok:
                failed.append(group)
            out.write(line + "\n")
        out.write("pins read %d, pins without a flat path %d\n" % (len(rows), len(missing)))
        for m in missing:
            out.write("no flat path: %s\n" % m)
        out.write("\nleast d* by port, mode and corner\n")
        for (name, mode, corner), (d, tile, port) in sorted(groups.items(), key=lambda x: x[1][0]):
            out.write("%-14s %-5s %-2s %8.2f  %s/%s\n" % (name, mode, corner, d, tile, port))
        out.write("\nthe 20 least pins\n")
        for d, mode, corner, tile, port, flat, alone in rows[:20]:
            out.write("%8.2f  %-5s %-2s %s/%s (flat %.2f, tile alone %.2f)\n" % (
                d, mode, corner, tile, port, flat, alone))
    print(open(report).read().split("\n\n")[0])
    if missing:
        sys.exit("tile_input_budget: %d pins have no hold path in the flat design" % len(missing))
    if failed:
        sys.exit("tile_input_budget: the budget in use exceeds the guarantee for %s" % ", ".join(failed))


if __name__ == "__main__":
    main()
