#!/usr/bin/env python3
"""Compare a timing view's port arcs with the level's own timing, and correct the view."""
import argparse
import re
import sys

LATE = 1.05
EARLY = 0.95


def read_arcs(path):
    arcs = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        port = fields[0].strip("{}")
        if len(fields) != 5:
            sys.exit("view_margin: %s: cannot read the line %r" % (path, line.rstrip()))
        arcs[port] = (fields[1], fields[2],
                      None if fields[3] == "none" else float(fields[3]),
                      None if fields[4] == "none" else float(fields[4]))
    if not arcs:
        sys.exit("view_margin: %s holds no ports" % path)
    return arcs


def compare(blocks, models):
    """Worst optimism of each port over the pairs: {port: [direction, setup, hold]}; problems."""
    worst = {}
    problems = []
    if len(blocks) != len(models):
        problems.append("%d block files and %d model files" % (len(blocks), len(models)))
        return worst, problems
    for bpath, mpath in zip(blocks, models):
        block = read_arcs(bpath)
        model = read_arcs(mpath)
        for port in sorted(set(block) | set(model)):
            if port not in model or port not in block:
                problems.append("%s: port %s only in the %s" % (
                    mpath, port, "block" if port in block else "model"))
                continue
            direction = block[port][0]
            entry = worst.setdefault(port, [direction, None, None])
            for i, name in ((2, "setup"), (3, "hold")):
                b, m = block[port][i], model[port][i]
                if (b is None) != (m is None):
                    problems.append("%s: %s %s slack %s in the block, %s in the model" % (
                        mpath, port, name, b, m))
                    continue
                if b is None:
                    continue
                optimism = m - b
                j = 1 if name == "setup" else 2
                if entry[j] is None or optimism > entry[j]:
                    entry[j] = optimism
    return worst, problems


def summary(worst, tolerance):
    lines = []
    for direction in ("input", "output"):
        for j, name in ((1, "setup"), (2, "hold")):
            values = [(e[j], p) for p, e in worst.items() if e[0] == direction and e[j] is not None]
            if not values:
                continue
            value, port = max(values)
            over = sum(1 for v, _ in values if v > tolerance)
            lines.append("%-6s %-5s ports %4d  most optimistic %+8.2f ps (%s)  least %+8.2f ps  "
                         "over %.1f ps: %d" % (direction, name, len(values), value, port,
                                               min(values)[0], tolerance, over))
    return lines


def check(args):
    worst, problems = compare(args.block, args.model)
    lines = summary(worst, args.tolerance)
    failed = list(problems)
    for port, (direction, setup, hold) in sorted(worst.items()):
        for value, name in ((setup, "setup"), (hold, "hold")):
            if value is not None and value > args.tolerance:
                failed.append("%s %s %s optimistic by %.2f ps" % (direction, port, name, value))
    with open(args.report, "w") as out:
        out.write("# view arcs against the level's own timing: model slack minus block slack\n")
        out.write("# pairs: %s\n" % ", ".join("%s/%s" % p for p in zip(args.block, args.model)))
        for line in lines:
            out.write(line + "\n")
        for line in failed:
            out.write("FAIL " + line + "\n")
        out.write("result %s\n" % ("FAIL" if failed else "PASS"))
    for line in lines:
        print(line)
    print("view check: %s (%d ports over %.1f ps optimistic or unmatched; %s)" % (
        "FAIL" if failed else "PASS", len(failed), args.tolerance, args.report))
    return 1 if failed else 0


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(block, delta):
    """Adds delta to every number inside the values(...) groups of a Liberty text block."""
    def shift(m):
        inner = NUMBER.sub(lambda n: "%.2f" % (float(n.group(0)) + delta), m.group(2))
        return m.group(1) + inner + m.group(3)
    return re.sub(r"(values\s*\()(.*?)(\)\s*;)", shift, block, flags=re.S)


def correct(args):
    worst, problems = compare(args.block, args.model)
    if problems:
        for p in problems:
            print("view_margin: " + p)
        return 1
    text = open(args.lib).read()
    out = []
    pos = 0
    changes = []
    failed = []
    # pin("NAME") { ... } groups at any depth; a timing() group inside is edited by its type.
    for m in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        port = m.group(1)
        if port not in worst:
            continue
        start = m.end()
        depth = 1
        i = start
        while depth:
            c = text[i]
            depth += (c == "{") - (c == "}")
            i += 1
        body = text[start:i]
        direction, setup, hold = worst[port]
        setup_add = max(0.0, setup or 0.0) + args.guard if (setup or 0.0) > 0 else 0.0
        hold_add = max(0.0, hold or 0.0) + args.guard if (hold or 0.0) > 0 else 0.0
        new_body = body
        if direction == "input" and (setup_add or hold_add):
            def edit(t):
                kind = re.search(r"timing_type\s*:\s*(\w+)", t.group(0))
                kind = kind.group(1) if kind else ""
                if kind == "setup_rising" and setup_add:
                    return shift_values(t.group(0), setup_add)
                if kind == "hold_rising" and hold_add:
                    return shift_values(t.group(0), hold_add)
                return t.group(0)
            new_body = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", edit, body)
            changes.append("input  %-24s setup %+6.2f hold %+6.2f ps" % (port, setup_add, hold_add))
        elif direction == "output":
            # A second, faster arc is added where the early side would read optimistic, because a
            # timer takes the slower of two arcs for setup and the faster for hold.
            delay_add = setup_add / LATE
            hold_after = (hold or 0.0) + EARLY * delay_add
            early_add = -(max(0.0, hold or 0.0) + args.guard) / EARLY if hold_after > 0 else 0.0
            if delay_add or early_add:
                def edit(t):
                    kind = re.search(r"timing_type\s*:\s*(\w+)", t.group(0))
                    if not kind or kind.group(1) != "rising_edge":
                        return t.group(0)
                    group = shift_values(t.group(0), delay_add) if delay_add else t.group(0)
                    if early_add:
                        group += "\n      " + shift_values(t.group(0), early_add)
                    return group
                new_body = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", edit, body)
                changes.append("output %-24s delay %+6.2f ps%s" % (
                    port, delay_add, "" if not early_add else ", second arc for hold %+6.2f ps" % early_add))
        out.append(text[pos:start])
        out.append(new_body)
        pos = i
    out.append(text[pos:])
    new_text = "".join(out)
    new_text = new_text.replace("library (", "library (", 1)
    with open(args.out, "w") as f:
        f.write(new_text)
    with open(args.report, "w") as f:
        f.write("# corrections to %s (guard %.1f ps), from %s\n" % (
            args.lib, args.guard, ", ".join(args.block + args.model)))
        for line in changes:
            f.write(line + "\n")
        for line in failed:
            f.write("FAIL " + line + "\n")
        f.write("ports corrected %d\n" % len(changes))
    print("view correction: %d ports of %s made slower (%s)" % (len(changes), args.lib, args.report))
    for line in failed:
        print("view correction: FAIL " + line)
    return 1 if failed else 0


def alter(args):
    """For the check's own test: a copy of LIB with one kind of arc of the matching ports shifted."""
    text = open(args.lib).read()
    out = []
    pos = 0
    count = 0
    for m in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        if not re.match(args.ports, m.group(1)):
            continue
        start = m.end()
        depth = 1
        i = start
        while depth:
            depth += (text[i] == "{") - (text[i] == "}")
            i += 1
        def edit(t):
            kind = re.search(r"timing_type\s*:\s*(\w+)", t.group(0))
            if kind and kind.group(1) == args.kind:
                return shift_values(t.group(0), args.delta)
            return t.group(0)
        out.append(text[pos:start])
        out.append(re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", edit, text[start:i]))
        pos = i
        count += 1
    out.append(text[pos:])
    if not count:
        sys.exit("view_margin: no pin of %s matches %s" % (args.lib, args.ports))
    open(args.out, "w").write("".join(out))
    print("view_margin: %s arcs of %d pins shifted by %+.1f ps" % (args.kind, count, args.delta))
    return 0


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="command", required=True)
    c = sub.add_parser("check")
    c.add_argument("block", nargs="+")
    c.add_argument("--model", nargs="+", required=True)
    c.add_argument("--tolerance", type=float, required=True)
    c.add_argument("--report", required=True)
    r = sub.add_parser("correct")
    r.add_argument("lib")
    r.add_argument("out")
    r.add_argument("block", nargs="+")
    r.add_argument("--model", nargs="+", required=True)
    r.add_argument("--guard", type=float, default=0.5)
    r.add_argument("--tolerance", type=float, default=1.0)
    r.add_argument("--report", required=True)
    t = sub.add_parser("alter")
    t.add_argument("lib")
    t.add_argument("out")
    t.add_argument("--ports", required=True, help="regular expression for the pin names")
    t.add_argument("--kind", required=True, help="timing_type of the arcs, such as setup_rising")
    t.add_argument("--delta", type=float, required=True)
    a = ap.parse_args()
    sys.exit({"check": check, "correct": correct, "alter": alter}[a.command](a))


if __name__ == "__main__":
    main()
