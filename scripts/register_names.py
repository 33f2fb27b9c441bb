#!/usr/bin/env python3
"""Compare the register names of an RTL reading with those of a synthesized netlist."""
import argparse
import json
import os
import re
import subprocess
import sys


def sig_bits(spec, wires):
    """Names of the bits of an RTLIL signal: public wire bits by name, the rest as None."""
    spec = spec.strip()
    if spec.startswith("{"):
        out = []
        for part in re.findall(r"\\\S+(?:\s+\[[0-9:]+\])?|\$\S+(?:\s+\[[0-9:]+\])?|[0-9]+'[01xzm-]+", spec[1:-1]):
            out += sig_bits(part, wires)
        return out
    m = re.match(r"^([\\$]\S+)(?:\s+\[(\d+)(?::(\d+))?\])?$", spec)
    if not m:
        c = re.match(r"^(\d+)'", spec)
        return [None] * (int(c.group(1)) if c else 1)
    name, hi, lo = m.group(1), m.group(2), m.group(3)
    width, offset = wires.get(name, (1, 0))
    if hi is None:
        idx = range(width)
    elif lo is None:
        idx = [int(hi)]
    else:
        idx = range(int(lo), int(hi) + 1)
    if name.startswith("$"):
        return [None for _ in idx]
    return ["%s[%d]" % (name[1:], i + offset) for i in idx]


def read_registers(path, top):
    """Flip-flop and latch cells of the top module of an RTLIL file, with their output bits."""
    wires = {}
    cells = {}
    memories = []
    module = None
    cell = None
    for line in open(path):
        t = line.split()
        if not t:
            continue
        if t[0] == "module":
            module = t[1]
        elif module != "\\" + top:
            continue
        elif t[0] == "wire":
            width, offset = 1, 0
            for i, w in enumerate(t):
                if w == "width":
                    width = int(t[i + 1])
                elif w == "offset":
                    offset = int(t[i + 1])
            wires[t[-1]] = (width, offset)
        elif t[0] == "memory":
            memories.append(t[-1].lstrip("\\"))
        elif t[0] == "cell":
            cell = t[2] if re.search(r"dff|dlatch", t[1], re.I) else None
        elif t[0] == "end":
            cell = None
        elif t[0] == "connect" and t[1] == "\\Q" and cell:
            cells[cell] = sig_bits(line.split(None, 2)[2], wires)
    return cells, memories


def rtl_registers(design, libs, work, root):
    files = [os.path.join(root, f) for f in design["files"]]
    top = design["top"]
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, "rtl.il")
    used = os.path.join(work, "rtl_used.il")
    script = os.path.join(work, "read.ys")
    with open(script, "w") as f:
        for lib in libs:
            f.write("read_liberty -lib %s\n" % lib)
        f.write("read_slang --extern-modules --top %s --single-unit --keep-hierarchy --compat=vcs "
                "--ignore-assertions --ignore-timing -I%s %s\n"
                % (top, os.path.join(root, "rtl"), " ".join(files)))
        f.write("hierarchy -top %s\n" % top)
        f.write("proc -norom\n")
        f.write("flatten -noscopeinfo\n")
        f.write("techmap\n")
        f.write("write_rtlil %s\n" % out)
        f.write("opt_clean\n")
        f.write("write_rtlil %s\n" % used)
    log = os.path.join(work, "read.log")
    with open(log, "w") as lf:
        r = subprocess.run(["yosys", "-q", "-s", script], stdout=lf, stderr=subprocess.STDOUT,
                           env=dict(os.environ, TMPDIR="/tmp"))
    if r.returncode != 0:
        sys.exit("register_names: the RTL reading failed, see %s" % log)
    cells, memories = read_registers(out, top)
    kept, _ = read_registers(used, top)
    regs = set()
    unused = set()
    unnamed = 0
    for cell, bits in cells.items():
        for b in bits:
            if b is None:
                unnamed += 1
            elif cell in kept:
                regs.add(b)
            else:
                unused.add(b)
    return regs, unused - regs, unnamed, memories


FLOP = re.compile(r"^\s*((?:ASYNC_)?S?DFF\w+|DHL\w+|DLL\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def netlist_registers(path):
    regs = set()
    text = open(path).read()
    for cell, inst in FLOP.findall(text):
        if inst.startswith("\\"):
            inst = inst[1:]
        inst = re.sub(r"\$_\w+$", "", inst)
        # a one-bit register has no index in the RTL reading's naming either
        regs.add(inst if inst.endswith("]") else inst + "[0]")
    return regs


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("design")
    ap.add_argument("netlist")
    ap.add_argument("report")
    ap.add_argument("--lib", action="append", default=[])
    ap.add_argument("--root", default=".", help="folder that the design's file names count from")
    ap.add_argument("--record", help="synthesis register record (TSV: source name, fate)")
    ap.add_argument("--work", default=None)
    a = ap.parse_args()
    design = json.load(open(a.design))
    work = a.work or os.path.join(os.path.dirname(a.report), "register_names")
    rtl, unused, unnamed, memories = rtl_registers(design, a.lib, work, a.root)
    net = netlist_registers(a.netlist)
    removed = set()
    if a.record:
        for line in open(a.record):
            f = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(f) > 1 and f[1] == "removed":
                removed.add(f[0] if f[0].endswith("]") else f[0] + "[0]")
    dropped = sorted((rtl - net) & removed)
    only_rtl = sorted(rtl - net - removed)
    unused_kept = sorted(unused & net)
    only_net = sorted(net - rtl)
    fail = bool(only_rtl or only_net or unnamed or memories or not rtl or not net)
    with open(a.report, "w") as f:
        f.write("# register names: RTL reading against %s\n" % a.netlist)
        f.write("rtl registers %d\nnetlist registers %d\nin both %d\n"
                % (len(rtl), len(net), len(rtl & net)))
        f.write("rtl registers that nothing reads (not counted) %d\n" % len(unused))
        f.write("of them kept in the netlist %d\n" % len(unused_kept))
        f.write("rtl bits without a public name %d\n" % unnamed)
        f.write("rtl memories (arrays not read as registers) %d\n" % len(memories))
        for m in memories:
            f.write("rtl memory: %s\n" % m)
        f.write("only in the RTL reading, removed by synthesis as its record says %d\n" % len(dropped))
        for n in dropped:
            f.write("removed by synthesis: %s\n" % n)
        f.write("only in the RTL reading %d\nonly in the netlist %d\n"
                % (len(only_rtl), len(only_net)))
        for n in only_rtl:
            f.write("only in the RTL reading: %s\n" % n)
        for n in only_net:
            f.write("only in the netlist: %s\n" % n)
        f.write("result %s\n" % ("FAIL" if fail else "PASS"))
    for line in open(a.report):
        if not line.startswith(("only in the RTL reading:", "only in the netlist:",
                                "removed by synthesis:", "rtl memory:")):
            print(line.rstrip())
    print("register names:", "FAIL" if fail else "PASS", "(%s)" % a.report)
    sys.exit(1 if fail else 0)


if __name__ == "__main__":
    main()
