#!/usr/bin/env python3
"""Join the clock path tables of scripts/clock_paths.tcl: for each layout, clock and corner the mean
arrival at the top's registers split into cell and wire delay, by part of the tree and by level, the
measured ratio of FF to SS cell delay, and the differences of each layout from the first."""
import argparse
import csv
import re
import sys
from collections import defaultdict

CORNERS = ("SS", "FF")


def part(cell, master):
    if cell == "port":
        return "port wire"
    if cell == "clk_root":
        return "root"
    if cell.startswith("clk_balance"):
        return "balance"
    if cell.startswith("clk_aim") or cell.startswith("hclk_aim"):
        return "aim"
    if master.startswith("ICG"):
        return "clock gate"
    if cell.startswith("clkbuf_") or cell.startswith("clkload"):
        return "register tree"
    return "other"


def read_table(path):
    paths = defaultdict(list)
    with open(path) as reader:
        lines = [line for line in reader if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_paths: {path} holds no row")
    for row in rows:
        try:
            stage = {
                "level": int(row["level"]), "cell": row["cell"], "master": row["master"],
                "input": float(row["input"]), "output": float(row["output"]), "next": float(row["next"]),
                "net": row["net"], "wire_um": float(row["wire_um"]),
            }
        except (KeyError, ValueError) as error:
            sys.exit(f"clock_paths: {path}: row not understood ({error}): {row}")
        paths[(row["clock"], row["register"])].append(stage)
    return paths


def vt(master):
    match = re.search(r"_75t_(SL|L|R)$", master)
    return match[1] if match else "-"


def size(master):
    return master.split("_ASAP7")[0]


def summary(paths, clock):
    chosen = {register: stages for (name, register), stages in paths.items() if name == clock}
    if not chosen:
        sys.exit(f"clock_paths: no register of {clock}")
    result = {"registers": len(chosen), "parts": defaultdict(lambda: [0.0, 0.0]), "levels": {}, "cells": {}}
    arrival = cell_total = wire_total = wire_um = 0.0
    levels = defaultdict(lambda: {"paths": 0, "cells": set(), "masters": defaultdict(set), "cell": 0.0, "wire": 0.0,
                                  "nets": {}})
    for register, stages in chosen.items():
        stages.sort(key=lambda stage: stage["level"])
        arrival += stages[-1]["next"]
        for stage in stages:
            cell = stage["output"] - stage["input"]
            wire = stage["next"] - stage["output"]
            cell_total += cell
            wire_total += wire
            wire_um += stage["wire_um"]
            name = part(stage["cell"], stage["master"])
            result["parts"][name][0] += cell
            result["parts"][name][1] += wire
            level = levels[stage["level"]]
            level["paths"] += 1
            level["cell"] += cell
            level["wire"] += wire
            level["nets"][stage["net"]] = stage["wire_um"]
            if stage["cell"] != "port":
                level["cells"].add(stage["cell"])
                level["masters"][stage["master"]].add(stage["cell"])
                result["cells"][stage["cell"]] = cell
    count = len(chosen)
    result.update(arrival=arrival / count, cell=cell_total / count, wire=wire_total / count, wire_um=wire_um / count)
    for name in result["parts"]:
        result["parts"][name] = [value / count for value in result["parts"][name]]
    for number, level in sorted(levels.items()):
        masters = ", ".join(f"{len(cells)} {size(master)} {vt(master)}"
                            for master, cells in sorted(level["masters"].items(), key=lambda item: -len(item[1])))
        result["levels"][number] = {
            "paths": level["paths"], "cells": len(level["cells"]), "masters": masters or "(port)",
            "cell": level["cell"] / level["paths"], "wire": level["wire"] / level["paths"],
            "net_um": sum(level["nets"].values()) / len(level["nets"]),
        }
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "SS_TABLE", "FF_TABLE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    data = {}
    for name, ss_table, ff_table in args.layout:
        tables = {"SS": read_table(ss_table), "FF": read_table(ff_table)}
        for clock in ("clk", "hclk"):
            data[(name, clock)] = {corner: summary(tables[corner], clock) for corner in CORNERS}

    lines.append("Mean clock arrival at the top's own registers, split into cell and wire delay (ps; a stage's")
    lines.append("cell delay is output less input arrival, its wire delay the next pin's arrival less its output;")
    lines.append("arrivals midway between early and late, func mode, extracted wires)")
    lines.append("")
    lines.append(f"{'layout':<8} {'clock':<5} {'regs':>5} {'SS arrival':>10} {'cell':>7} {'wire':>6} "
                 f"{'FF arrival':>10} {'cell':>7} {'wire':>6} {'FF/SS cell':>10} {'wire um':>8}")
    for (name, clock), corners in data.items():
        ss, ff = corners["SS"], corners["FF"]
        lines.append(f"{name:<8} {clock:<5} {ss['registers']:>5} {ss['arrival']:>10.2f} {ss['cell']:>7.2f} {ss['wire']:>6.2f} "
                     f"{ff['arrival']:>10.2f} {ff['cell']:>7.2f} {ff['wire']:>6.2f} {ff['cell'] / ss['cell']:>10.3f} "
                     f"{ss['wire_um']:>8.1f}")
    names = [layout[0] for layout in args.layout]
    if len(names) > 1:
        lines.append("")
        lines.append(f"Differences from {names[0]} (ps)")
        for other in names[1:]:
            for clock in ("clk", "hclk"):
                first, second = data[(names[0], clock)], data[(other, clock)]
                row = [f"{other:<8} {clock:<5}"]
                for corner in CORNERS:
                    row.append(f"{corner} arrival {second[corner]['arrival'] - first[corner]['arrival']:+7.2f} "
                               f"(cell {second[corner]['cell'] - first[corner]['cell']:+7.2f}, "
                               f"wire {second[corner]['wire'] - first[corner]['wire']:+6.2f})")
                lines.append("  ".join(row))
    lines.append("")
    lines.append("By part of the tree: mean cell / wire delay on a register's path (ps)")
    for (name, clock), corners in data.items():
        parts = sorted(set(corners["SS"]["parts"]) | set(corners["FF"]["parts"]))
        for piece in parts:
            ss = corners["SS"]["parts"].get(piece, [0.0, 0.0])
            ff = corners["FF"]["parts"].get(piece, [0.0, 0.0])
            ratio = f"{ff[0] / ss[0]:.3f}" if ss[0] else "-"
            lines.append(f"{name:<8} {clock:<5} {piece:<14} SS {ss[0]:7.2f} / {ss[1]:6.2f}   FF {ff[0]:7.2f} / {ff[1]:6.2f}"
                         f"   FF/SS cell {ratio}")
    lines.append("")
    lines.append("By level from the port: paths through it, its cells by size and Vt, mean cell and wire delay")
    lines.append("on a path at SS and FF, and the mean routed length of its nets")
    for (name, clock), corners in data.items():
        lines.append(f"{name} {clock}")
        for number, level in corners["SS"]["levels"].items():
            fast = corners["FF"]["levels"].get(number)
            if fast is None:
                sys.exit(f"clock_paths: level {number} of {name} {clock} is in the SS table alone")
            lines.append(f"  {number:>2} {level['paths']:>5} paths  {level['masters']:<44} SS {level['cell']:6.2f} / "
                         f"{level['wire']:5.2f}  FF {fast['cell']:6.2f} / {fast['wire']:5.2f}  net {level['net_um']:6.1f} um")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as writer:
        writer.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
