#!/usr/bin/env python3
"""Static IR drop of each supply net and level from the last sign-off runs."""

import argparse
import hashlib
import json
import re
import sys

ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def fail(message):
    sys.exit(f"ir drop: {message}")


def digest(path):
    try:
        with open(path, "rb") as file:
            return hashlib.sha256(file.read()).hexdigest()
    except OSError as error:
        fail(str(error))


def level_rows(build, level):
    path = f"{build}/signoff/{level}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir check")
    current = report.get("inputs", {}).get(f"build/{level}/final.def") == digest(f"{build}/{level}/final.def")
    rows = []
    for item in check["items"]:
        found = ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not found:
            fail(f"{path}: can't read the item {item}")
        drop, limit, millivolts, where, x, y = found.groups()
        rows.append((level, item["name"][5:], float(drop), float(limit), float(millivolts), f"{where} ({x}, {y})",
                     item["status"], "current" if current else "older layout"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/analysis/ir_drop.txt")
    parser.add_argument("--levels", nargs=2, default=["rxdsp", "rxdsp_tile"], help="the top and tile levels")
    args = parser.parse_args()
    lines = [f"{'level':<11} {'net':<4} {'drop %':>7} {'limit %':>8} {'mV':>6}  {'status':<6} {'DEF':<13} worst point"]
    for level in args.levels:
        for level_name, net, drop, limit, millivolts, where, status, current in level_rows(args.build, level):
            lines.append(f"{level_name:<11} {net:<4} {drop:>7.3f} {limit:>8.1f} {millivolts:>6.2f}  {status:<6} "
                         f"{current:<13} {where}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
