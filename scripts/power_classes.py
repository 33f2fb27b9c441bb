#!/usr/bin/env python3
"""Power of a level's final layout by cell class, from sign-off's instance power table."""

import argparse
import json
import math
import re
import sys
from collections import Counter, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MACROS = {"tile": ("sram", "fakeram7_64x256"), "top": ("tiles", "rxdsp_tile")}
CLOCK_PORTS = {"tile": ("clk",), "top": ("clk", "hclk")}
CLASSES = ("clock", "registers", "hold", "repair", "logic", "physical")
STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|load|max|fanout|wire)")
# cell prefix, clock input, clock output
CLOCK_STAGES = (("BUF", "A", "Y"), ("INV", "A", "Y"), ("ICG", "CLK", "GCLK"))
CLOCK_PINS = ("CLK", "clk")


def fail(message):
    sys.exit(f"power classes: {message}")


def read_table(path):
    try:
        file = open(path)
    except OSError as error:
        fail(str(error))
    rows = {}
    with file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or not fields[index[0]] or not fields[index[1]]:
                    raise ValueError
                powers = [float(fields[position]) for position in index[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in powers):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: malformed row: {line.rstrip()}")
            name = fields[index[0]]
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (fields[index[1]], powers)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_def(path):
    """Masters of the components, and the (instance, pin) pairs of each net, from a DEF file."""
    components, nets = {}, {}
    section, net, reading, ended = None, None, False, False
    try:
        with open(path) as file:
            for line in file:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] in ("COMPONENTS", "NETS", "END"):
                    section = tokens[0] if tokens[0] != "END" else None
                    ended = ended or tokens[1:2] == ["DESIGN"]
                    continue
                if section == "COMPONENTS" and tokens[0] == "-" and len(tokens) > 2:
                    components[tokens[1].replace("\\", "")] = tokens[2]
                elif section == "NETS":
                    if tokens[0] == "-":
                        net, reading = tokens[1], True
                        nets[net] = []
                        tokens = tokens[2:]
                    position = 0
                    while reading and position < len(tokens):
                        if tokens[position] in ("+", ";"):
                            reading = False
                        elif tokens[position] == "(" and position + 2 < len(tokens):
                            nets[net].append((tokens[position + 1].replace("\\", ""), tokens[position + 2]))
                            position += 3
                        position += 1
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    if not components or not nets or not ended:
        fail(f"{path}: no COMPONENTS or NETS section, or no END DESIGN")
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net
    return components, nets, pins


def trace_clocks(ports, components, nets, pins, macro_cell):
    """Cells of the clock network, from the clock ports to register and macro clock pins."""
    queue = deque()
    for port in ports:
        net = pins.get("PIN", {}).get(port)
        if net is None:
            fail(f"no net on the clock port {port}")
        queue.append(net)
    seen, cells, registers, macros, others = set(queue), set(), set(), 0, Counter()
    while queue:
        for instance, pin in nets[queue.popleft()]:
            master = components.get(instance, "")
            if instance == "PIN":
                continue
            if pin in CLOCK_PINS and REGISTER.match(master):
                registers.add(instance)
                continue
            if pin in CLOCK_PINS and master == macro_cell:
                macros += 1
                continue
            stage = next((stage for stage in CLOCK_STAGES if master.startswith(stage[0])), None)
            if stage and pin == stage[2]:
                continue
            if not stage or pin != stage[1]:
                others[f"{master}/{pin}"] += 1
                continue
            cells.add(instance)
            out = pins[instance].get(stage[2])
            if out and out not in seen:
                seen.add(out)
                queue.append(out)
    return cells, registers, macros, others


def classify(name, cell, clock):
    base = STANDARD.match(cell).group(1)
    if PHYSICAL.match(base):
        return "physical"
    if name in clock:
        return "clock"
    if REGISTER.match(base):
        return "registers"
    if base.startswith("HB") or (base.startswith("BUF") and name.startswith("hold")):
        return "hold"
    if base.startswith("BUF") or REPAIR_NAMES.match(name):
        return "repair"
    return "logic"


def hold_side(start, classes, nets, pins):
    """Follow a hold buffer's chain of hold and repair buffers forward from Y and back from A."""
    found = set()
    for entry, exit in (("A", "Y"), ("Y", "A")):
        queue, seen = deque([start]), {start}
        while queue:
            net = pins.get(queue.popleft(), {}).get(exit)
            for instance, pin in nets.get(net, ()):
                if instance == "PIN":
                    found.add("port")
                elif classes.get(instance) == "tiles":
                    found.add("tile")
                elif classes.get(instance) in ("hold", "repair") and pin == entry and instance not in seen:
                    seen.add(instance)
                    queue.append(instance)
    return "tile" if "tile" in found else "port" if "port" in found else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    # cells of no class stop the run before the DEF is read
    rows = read_table(args.instances)
    macro_class, macro_cell = MACROS[args.level]
    unknown = [(name, cell) for name, (cell, _) in rows.items() if cell != macro_cell and not STANDARD.match(cell)]
    for name, cell in unknown:
        print(f"power classes: {name} is a {cell}, which is in no class", file=sys.stderr)
    if unknown:
        fail(f"{args.instances}: cells of no class in {len(unknown)} rows")

    # clock network
    components, nets, pins = read_def(args.def_path)
    absent = [name for name in rows if name not in components]
    if absent:
        fail(f"{args.def_path} lacks {len(absent)} instances of the table, such as {absent[0]}")
    clock, reached, macro_pins, others = trace_clocks(CLOCK_PORTS[args.level], components, nets, pins, macro_cell)
    classes = {name: macro_class if cell == macro_cell else classify(name, cell, clock)
               for name, (cell, _) in rows.items()}

    # sums by class and by Vt
    order = CLASSES + (macro_class,)
    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for label in order}
    flavours = {flavour: [0, 0.0] for flavour in ("R", "L", "SL", "macros")}
    for name, (cell, powers) in rows.items():
        entry = sums[classes[name]]
        entry[0] += 1
        for position, value in enumerate(powers, 1):
            entry[position] += value * 1e3
        flavour = "macros" if cell == macro_cell else STANDARD.match(cell).group(2)
        flavours[flavour][0] += 1
        flavours[flavour][1] += powers[2] * 1e3
    total = sum(entry[4] for entry in sums.values())
    macro = sums[macro_class][4]
    standard = total - macro

    # report
    registers = sum(1 for name, (cell, _) in rows.items() if REGISTER.match(cell))
    lines = [f"Power by cell class, {args.level} level, {len(rows):,} instances of {args.instances}",
             f"{'class':<10} {'count':>8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
             f"{'total mW':>9} {'of cells':>9}"]
    for label in order:
        count, internal, switching, leakage, power = sums[label]
        share = "-" if label == macro_class else f"{100.0 * power / standard:.1f}%" if standard else "-"
        lines.append(f"{label:<10} {count:>8,} {internal:>12.3f} {switching:>13.3f} {leakage:>11.4f} "
                     f"{power:>9.3f} {share:>9}")
    lines += ["register clock pins: not separable in instances.tsv; registers counted whole",
              f"clock network from {', '.join(CLOCK_PORTS[args.level])}: {len(clock):,} cells, register clock pins "
              f"reached {len(reached):,} of {registers:,}, macro clock pins {macro_pins}, other loads "
              f"{sum(others.values())}" + (f" ({', '.join(sorted(others))})" if others else ""),
              "", f"{'leakage by Vt':<14} {'count':>8} {'leakage mW':>11}"]
    lines += [f"{flavour:<14} {count:>8,} {leakage:>11.4f}" for flavour, (count, leakage) in flavours.items()]
    lines += [f"power: total {total:.3f} mW, macros {macro:.3f} mW, standard cells {standard:.3f} mW",
              "macro power is what the table holds (Liberty alone), without the macro_mw that sign-off adds"]
    sides = None
    if args.level == "top":
        sides = Counter(hold_side(name, classes, nets, pins) for name in rows if classes[name] == "hold")
        lines += ["", "hold buffers by side: tile if a net of the buffer's chain (through hold and repair buffers, "
                  "forward from Y, back from A) has a tile pin, else port if it has a top port, else other"]
        lines += [f"{side:<14} {sides[side]:>8,}" for side in ("tile", "port", "other")]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")

    if args.json:
        fields = ("count", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
        record = {"level": args.level, "instances": args.instances, "def": args.def_path,
                  "classes": {label: dict(zip(fields, sums[label])) for label in order},
                  "leakage_by_vt": {flavour: {"count": count, "leakage_mw": leakage}
                                    for flavour, (count, leakage) in flavours.items()},
                  "total_mw": total, "macro_mw": macro, "standard_cell_mw": standard,
                  "clock_trace": {"cells": len(clock), "register_pins": len(reached), "registers": registers,
                                  "macro_pins": macro_pins, "other_loads": dict(others)},
                  "hold_sides": dict(sides) if sides is not None else None}
        with open(args.json, "w") as file:
            json.dump(record, file, indent=1)


if __name__ == "__main__":
    main()
