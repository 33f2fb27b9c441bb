#!/usr/bin/env python3
"""DRC coverage of a level from the draws of sign-off's drc check."""
import argparse
import bisect
import glob
import json
import math
import os
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_SHAPES = 100


def fail(reason):
    sys.exit(f"drc_coverage: {reason}")


def read_def(path):
    """Die box and the placed components (name, master, x and y in um, orientation)."""
    units, die, components = None, None, []
    in_components = False
    text = Path(path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"{path} has no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    for line in text.splitlines():
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            found = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                components.append((found.group(1), found.group(2), int(found.group(3)) / units,
                                   int(found.group(4)) / units, found.group(5)))
    return die, components


def grid(die):
    """Column and line edges of the die's 10 um windows, spread evenly as the check spreads them."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    xs = [die[0] + width * i / columns for i in range(columns + 1)]
    ys = [die[1] + height * j / lines for j in range(lines + 1)]
    return xs, ys


def locate(edges, value):
    index = bisect.bisect_right(edges, value) - 1
    return min(max(index, 0), len(edges) - 2)


def window_of(path, xs, ys):
    """The window of a cut stream: the one whose cut zone holds the stream's small shapes.

    The cut keeps every shape that touches the window, grown by the check's margin of 0.6 um,
    whole, and adds the nearest tap cell. So every via, cell outline or short wire of the stream
    lies within that zone and 0.5 um of it, but for the tap's shapes (under 100). A stream for
    which no window holds all others, or two windows hold as many, is undecided."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = round(0.5 / layout.dbu)
    small = db.Region()
    small.merged_semantics = False
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec(layer))
        shapes.merged_semantics = False
        small += shapes.with_bbox_width(0, limit + 1, False).with_bbox_height(0, limit + 1, False)
    total = small.count()
    if not total:
        fail(f"{path} holds no shape to place its window by")
    reach = MARGIN_UM + 0.5
    votes = {}
    for polygon in small.each():
        centre = polygon.bbox().center()
        x, y = centre.x * layout.dbu, centre.y * layout.dbu
        column, line = locate(xs, x), locate(ys, y)
        columns = [i for i in (column - 1, column, column + 1)
                   if 0 <= i < len(xs) - 1 and xs[i] - reach <= x <= xs[i + 1] + reach]
        lines = [j for j in (line - 1, line, line + 1)
                 if 0 <= j < len(ys) - 1 and ys[j] - reach <= y <= ys[j + 1] + reach]
        for i in columns:
            for j in lines:
                votes[(i, j)] = votes.get((i, j), 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    best, held = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0
    if held < total - TAP_SHAPES or second >= held:
        fail(f"{path}: no single window holds its shapes ({held} and {second} of {total})")
    return best


def draw(args):
    folder = Path(args.folder)
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing: the draw did not finish")
    result = json.loads(report.read_text())
    check = result.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{report} has no judged drc check")
    die, _ = read_def(args.definition)
    xs, ys = grid(die)
    streams = sorted(glob.glob(str(folder / "drc" / "window*.gds")), key=lambda p: int(re.findall(r"\d+", Path(p).name)[0]))
    if not streams:
        fail(f"{folder}/drc holds no window stream")
    windows = [window_of(path, xs, ys) for path in streams]
    if len(set(windows)) != len(windows):
        fail(f"{folder}: two cut streams fall on one window")
    note = " ".join(check.get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
    if not match or int(match.group(1)) != len(windows) or int(match.group(2)) != (len(xs) - 1) * (len(ys) - 1):
        fail(f"{folder}: the drc note ({note[:120]}) disagrees with {len(windows)} streams on a "
             f"{len(xs) - 1} x {len(ys) - 1} grid")
    rules, places = {}, {}
    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        fail(f"{violations} is missing")
    judged = {item["name"]: item["text"] for item in check.get("items", []) if item.get("status") == "fail"}
    judged_rules = {name.split("/", 1)[1] for name in judged if name.startswith("rule/")}
    for line in violations.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        rules[fields[0]] = rules.get(fields[0], 0) + 1
        if fields[0] in judged_rules:
            x, y = (float(fields[1]) + float(fields[3])) / 2, (float(fields[2]) + float(fields[4])) / 2
            key = f"{fields[0]} {locate(xs, x)},{locate(ys, y)}"
            places[key] = places.get(key, 0) + 1
    summary = {
        "level": args.level, "seed": args.seed, "threads": args.threads, "seconds": check.get("seconds"),
        "wall_seconds": args.wall, "status": check["status"], "grid": [len(xs) - 1, len(ys) - 1],
        "windows": sorted(windows), "markers_by_rule": dict(sorted(rules.items())), "judged_failures": judged,
        "judged_markers_by_window": dict(sorted(places.items())),
        "figures": {name: value.get("value") for name, value in check.get("figures", {}).items()},
    }
    Path(str(folder) + ".json").write_text(json.dumps(summary, indent=1) + "\n")
    if not args.keep:
        for path in glob.glob(str(folder / "drc" / "window*")):
            os.remove(path)
    print(f"{args.level} seed {args.seed}: {check['status']}, {len(windows)} windows, {check.get('seconds')} s, "
          f"judged failures {len(judged)}")


def table(args):
    die, components = read_def(args.definition)
    xs, ys = grid(die)
    total = (len(xs) - 1) * (len(ys) - 1)
    draws = [json.loads(Path(path).read_text()) for path in args.draws]
    if not draws:
        fail("no draw to tabulate")
    checked, rows = set(), []
    for summary in sorted(draws, key=lambda s: s["seed"]):
        if summary["grid"] != [len(xs) - 1, len(ys) - 1]:
            fail(f"seed {summary['seed']} was drawn on another grid")
        new = set(map(tuple, summary["windows"])) - checked
        checked |= set(map(tuple, summary["windows"]))
        rows.append((summary["seed"], summary["threads"], summary["seconds"], summary["wall_seconds"],
                     summary["status"], len(summary["windows"]), len(new), len(checked),
                     sorted(summary["judged_failures"]), summary["markers_by_rule"]))

    # What the unchecked windows hold: macro cover and placed cells
    sizes = {}
    for path in args.lef:
        if path.endswith(".def"):
            block_die, _ = read_def(path)
            name = re.search(r"^DESIGN (\S+)", Path(path).read_text(), re.M).group(1)
            sizes[name] = (block_die[2] - block_die[0], block_die[3] - block_die[1])
            continue
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not any(component[1] in sizes for component in components):
        fail("the DEF places none of the macros in the --lef files")
    cells = {}
    for name, master, x, y, _ in components:
        if master not in sizes:
            key = (locate(xs, x), locate(ys, y))
            cells[key] = cells.get(key, 0) + 1

    def macro_cover(i, j):
        box = (xs[i], ys[j], xs[i + 1], ys[j + 1])
        area = (box[2] - box[0]) * (box[3] - box[1])
        cover = {}
        for name, master, x, y, orientation in components:
            if master in sizes:
                w, h = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    w, h = h, w
                left, bottom = max(box[0], x), max(box[1], y)
                right, top = min(box[2], x + w), min(box[3], y + h)
                if right > left and top > bottom:
                    cover[master] = cover.get(master, 0) + (right - left) * (top - bottom) / area
        return cover

    kinds = {}
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if (i, j) in checked:
                continue
            cover = macro_cover(i, j)
            master = max(cover, key=cover.get) if cover else None
            if master and cover[master] >= 0.5:
                kind = f"over {master}"
            elif cells.get((i, j), 0) == 0:
                kind = "no cells and no macro"
            else:
                kind = "cells"
            kinds.setdefault(kind, []).append(cells.get((i, j), 0))

    out = [f"DRC coverage of {args.level}: {len(draws)} draws, {len(checked)} of {total} windows checked "
           f"({100 * len(checked) / total:.1f}%)", "",
           "seed  threads  check_s  wall_s  status  windows  new  total  judged_failures  markers_by_rule"]
    for seed, threads, seconds, wall, status, count, new, running, judged, rules in rows:
        rule_text = " ".join(f"{rule}:{n}" for rule, n in rules.items())
        out.append(f"{seed:>4}  {threads:>7}  {seconds or 0:>7.0f}  {wall or 0:>6}  {status:>6}  {count:>7}  {new:>3}  "
                   f"{running:>5}  {','.join(judged) or '-':>15}  {rule_text}")
    out += ["", f"unchecked windows: {total - len(checked)}"]
    for kind, counts in sorted(kinds.items()):
        out.append(f"  {kind}: {len(counts)} windows, {sum(counts)} placed cells in them")
    all_rules = {}
    for *_, rules in rows:
        for rule, n in rules.items():
            all_rules[rule] = all_rules.get(rule, 0) + n
    out += ["", "markers by rule over all draws (windows counted once per draw): " +
            " ".join(f"{rule}:{n}" for rule, n in sorted(all_rules.items()))]
    judged_any = sorted({name for *_, judged, _ in rows for name in judged})
    out.append("judged failures: " + (", ".join(judged_any) if judged_any else "none"))
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    if args.windows_out:
        Path(args.windows_out).write_text(json.dumps(sorted(checked)) + "\n")


def stub(args):
    """The fault and the fix on the same windows: both draws hold them, the released stream breaks
    the rule there, and the ECO stream breaks no judged rule anywhere."""
    released, eco = (json.loads(Path(path).read_text()) for path in (args.released, args.eco))
    windows = {tuple(map(int, text.split(","))) for text in args.windows}
    faults = []
    for name, summary in (("released", released), ("ECO", eco)):
        held = windows & set(map(tuple, summary["windows"]))
        if not held:
            faults.append(f"the {name} draw (seed {summary['seed']}) holds none of the windows")
        summary["held"] = held
    if released["windows"] != eco["windows"]:
        faults.append("the two draws checked different windows")
    found = {key: count for key, count in released.get("judged_markers_by_window", {}).items()
             if key.split()[0] == args.rule and tuple(map(int, key.split()[1].split(","))) in windows}
    if not found:
        faults.append(f"the released stream shows no {args.rule} marker in the windows")
    if eco["status"] != "pass" or eco["judged_failures"]:
        faults.append(f"the ECO stream fails drc: {', '.join(eco['judged_failures']) or eco['status']}")
    print(f"seed {released['seed']}: windows {sorted(released['held'])} in both draws; released {args.rule} markers "
          f"there: {sum(found.values())} ({', '.join(f'{key}: {count}' for key, count in sorted(found.items()))}); "
          f"ECO drc {eco['status']}, {eco['markers_by_rule'].get(args.rule, 0)} {args.rule} markers")
    for text in faults:
        print(f"FAIL  {text}")
    if faults:
        sys.exit(1)
    print("stub windows: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("draw")
    one.add_argument("folder")
    one.add_argument("--level", required=True)
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--threads", type=int, required=True)
    one.add_argument("--wall", type=int, default=None)
    one.add_argument("--def", dest="definition", required=True)
    one.add_argument("--keep", action="store_true", help="keep the window streams")
    many = sub.add_parser("table")
    many.add_argument("draws", nargs="*")
    many.add_argument("--level", required=True)
    many.add_argument("--def", dest="definition", required=True)
    many.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros that the DEF places, or the DEF files of its blocks")
    many.add_argument("--out")
    many.add_argument("--windows-out")
    pair = sub.add_parser("stub")
    pair.add_argument("--released", required=True)
    pair.add_argument("--eco", required=True)
    pair.add_argument("--rule", default="M4.W.5")
    pair.add_argument("--windows", nargs="+", required=True, help="column,line of each stub window")
    args = parser.parse_args()
    if args.command == "stub":
        stub(args)
    elif args.command == "table":
        table(args)
    else:
        draw(args)


if __name__ == "__main__":
    main()
