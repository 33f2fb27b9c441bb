#!/usr/bin/env python3
"""Copy a Verilog netlist with some outputs of its top module turned into plain wires."""
import re
import sys


def main():
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_outputs: module {top} is not in {source}")
    close = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():close].split(",")]
    if missing := [port for port in ports if port not in names]:
        sys.exit(f"drop_outputs: {' '.join(missing)} not among the ports of {top}")
    end = text.index("endmodule", close)
    body = text[close:end]
    for port in ports:
        declaration = r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(declaration, r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: {port} has no output declaration of its own")
    header = ",\n    ".join(name for name in names if name not in ports)
    with open(target, "w") as out:
        out.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
