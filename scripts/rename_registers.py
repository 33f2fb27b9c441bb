#!/usr/bin/env python3
"""Rename the registers of unpacked arrays in a netlist to the names of packed arrays."""
import re
import sys

INST = re.compile(r"^(\s*\w+\s+)\\(\S+?)\[(\d+)\]\[(\d+)\](?:\[(\d+)\])?(\$_\w+)(\s+\()", re.M)
FLAT = re.compile(r"^\s*\w+\s+\\(\S+?)\[(\d+)\]\$_\w+\s+\(", re.M)


def main():
    netlist, reference, out = sys.argv[1:4]
    text = open(netlist).read()
    flat = {}
    for name, idx in FLAT.findall(open(reference).read()):
        flat.setdefault(name, set()).add(int(idx))
    shapes = {}
    for m in INST.finditer(text):
        name = m.group(2)
        if name not in flat:
            continue
        idx = [int(m.group(3)), int(m.group(4))] + ([int(m.group(5))] if m.group(5) else [])
        s = shapes.setdefault(name, [0] * len(idx))
        if len(s) != len(idx):
            sys.exit("rename_registers: %s has names of two ranks" % name)
        for j, v in enumerate(idx):
            s[j] = max(s[j], v + 1)
    for name, s in sorted(shapes.items()):
        total = 1
        for d in s:
            total *= d
        if max(flat[name]) + 1 != total:
            sys.exit("rename_registers: %s has shape %s (%d bits) in the netlist and %d bits in "
                     "the reference" % (name, "x".join(map(str, s)), total, max(flat[name]) + 1))

    def flat_index(s, idx):
        # outer dimensions ascend (element 0 in the top bits), the last one descends
        pos = 0
        for j in range(len(s) - 1):
            pos = pos * s[j] + (s[j] - 1 - idx[j])
        return pos * s[-1] + idx[-1]

    count = [0]

    def rename(m):
        name = m.group(2)
        if name not in shapes:
            return m.group(0)
        idx = [int(m.group(3)), int(m.group(4))] + ([int(m.group(5))] if m.group(5) else [])
        count[0] += 1
        return "%s\\%s[%d]%s%s" % (m.group(1), name, flat_index(shapes[name], idx), m.group(6),
                                   m.group(7))

    open(out, "w").write(INST.sub(rename, text))
    for name, s in sorted(shapes.items()):
        print("renamed %s (%s)" % (name, " x ".join(map(str, s))))
    print("renamed %d registers of %d arrays" % (count[0], len(shapes)))


if __name__ == "__main__":
    main()
