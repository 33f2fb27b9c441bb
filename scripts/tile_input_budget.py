#!/usr/bin/env python3
"""Check the tile's port budgets against what the top's layout guarantees."""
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
    setup_specs = []
    while rest and rest[0] in ("--use", "--setup"):
        if rest[0] == "--setup":
            setup_specs.append(rest[1])
        else:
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
    errors = []
    if missing:
        errors.append("tile_input_budget: %d pins have no hold path in the flat design" % len(missing))
    if failed:
        errors.append("tile_input_budget: the budget in use exceeds the guarantee for %s" % ", ".join(failed))

    errors += check_setup(report, setup_specs)
    if errors:
        sys.exit("\n".join(errors))


def read_setup(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            values[fields[0]] = (float(fields[1]), fields[2])
    return values


def setup_group(port, direction):
    for scan in ("scan_in", "scan_out"):
        if port.startswith(scan):
            return (direction, scan)
    return (direction, "functional")


def check_setup(report, specs):
    rows = []
    missing = []
    errors = []
    for spec in specs:
        mode, corner, tile_file, flat_file = spec.split(":")
        alone = read_setup(tile_file)
        seen = {}
        for line in open(flat_file):
            c, tile, port, slack = line.split()
            if c != corner or port not in alone:
                continue
            seen.setdefault(tile, set()).add(port)
            if slack == "none":
                missing.append("%s %s %s/%s" % (mode, corner, tile, port))
                continue
            tile_slack, direction = alone[port]
            rows.append((float(slack) - tile_slack, mode, corner, tile, port, direction, float(slack), tile_slack))
        if not seen:
            errors.append("tile_input_budget: no setup pin of %s at %s in %s" % (flat_file, corner, mode))
        for tile, ports in sorted(seen.items()):
            for port in sorted(set(alone) - ports):
                missing.append("%s %s %s/%s" % (mode, corner, tile, port))
    if not rows:
        return errors + ["tile_input_budget: no setup pin was read"]

    # Least margin by mode, direction and group
    rows.sort()
    least = {}
    for row in rows:
        key = (row[1],) + setup_group(row[4], row[5])
        if key not in least:
            least[key] = row
    below = [row for row in rows if row[0] < 0]
    negative = [row for row in rows if row[6] < 0]

    first = rows[0]
    summary = [
        "# tile setup budget: margin = flat setup slack - the tile's own setup slack with its maximum budgets (ps), per pin",
        "least margin %.2f ps at %s %s %s/%s (flat %.2f, tile alone %.2f)" % (
            first[0], first[1], first[2], first[3], first[4], first[6], first[7])]
    for (mode, direction, group), row in sorted(least.items()):
        summary.append("%-5s %-6s %-10s least margin %8.2f ps at %s %s/%s: %s" % (
            mode, direction, group, row[0], row[2], row[3], row[4], "ok" if row[0] >= 0 else "over budget"))
    summary.append("pins read %d, pins over their budget %d, pins with negative flat slack %d, pins without a flat path %d" % (
        len(rows), len(below), len(negative), len(missing)))
    below_lines = ["over budget: %s %s %s/%s margin %.2f ps (flat %.2f, tile alone %.2f)" % (
        row[1], row[2], row[3], row[4], row[0], row[6], row[7]) for row in below]
    below_lines += ["FAIL negative flat slack: %s %s %s/%s flat %.2f ps" % (
        row[1], row[2], row[3], row[4], row[6]) for row in negative]
    missing_lines = ["no flat setup path: %s" % m for m in missing]
    table = ["the 20 least pins at setup"]
    for margin, mode, corner, tile, port, direction, flat, alone in rows[:20]:
        table.append("%8.2f  %-5s %-2s %-6s %s/%s (flat %.2f, tile alone %.2f)" % (
            margin, mode, corner, direction, tile, port, flat, alone))
    with open(report, "a") as out:
        out.write("\n" + "\n".join(summary + below_lines + missing_lines + [""] + table) + "\n")

    # The report keeps every pin below its budget, the console the 20 least.
    print("\n".join(summary + below_lines[:20]))
    if len(below_lines) > 20:
        print("and %d more lines in %s" % (len(below_lines) - 20, report))
    if missing_lines:
        print("\n".join(missing_lines))

    if missing:
        errors.append("tile_input_budget: %d pins have no setup path in the flat design" % len(missing))
    if negative:
        errors.append("tile_input_budget: flat setup slack is negative through %d tile pins, the least at %s %s %s/%s" % (
            len(negative), negative[0][1], negative[0][2], negative[0][3], negative[0][4]))
    return errors


if __name__ == "__main__":
    main()
