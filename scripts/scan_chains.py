#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|`[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token in ("endmodule", "endprimitive"):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        parts = tokens[position + 1:end]
        colon = parts.index(":")
        return (int("".join(parts[:colon])), int("".join(parts[colon + 1:]))), end + 1
    return None, position


def bits_of(module, name, selection=None):
    declared = module.ranges.get(name)
    if selection is None:
        if declared is None:
            return [name]
        selection = declared
    high, low = selection
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += expression_bits(module, item)
                item = []
            else:
                item.append(token)
        return bits + expression_bits(module, item)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"const{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
    name = tokens[0]
    if len(tokens) == 1:
        return bits_of(module, name)
    inside = tokens[2:tokens.index("]")]
    if ":" in inside:
        colon = inside.index(":")
        return bits_of(module, name, (int("".join(inside[:colon])), int("".join(inside[colon + 1:]))))
    return [f"{name}[{int(''.join(inside))}]"]


def parse_verilog(path, keep_bodies=True):
    modules = {}
    module = None
    for words in statements(Path(path).read_text()):
        if not words:
            continue
        head = words[0]
        if head in ("module", "macromodule"):
            module = Module(words[1])
            modules[module.name] = module
            if "(" in words:
                # ANSI headers carry directions and ranges
                direction = None
                selection = None
                position = words.index("(") + 1
                while position < len(words):
                    token = words[position]
                    if token in DIRECTIONS:
                        direction = token
                        selection = None
                    elif token == "[":
                        selection, position = parse_range(words, position)
                        continue
                    elif re.match(r"[A-Za-z_\\]", token) and token not in ("wire", "reg", "logic", "signed"):
                        module.ports.append(token)
                        if direction:
                            module.directions[token] = direction
                        if selection:
                            module.ranges[token] = selection
                    position += 1
        elif module is None:
            continue
        elif head == "endmodule":
            module = None
        elif head in DIRECTIONS or head in ("wire", "reg", "logic", "tri"):
            position = 1
            while position < len(words) and words[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            selection, position = parse_range(words, position)
            for name in words[position:]:
                if name == ",":
                    continue
                if head in DIRECTIONS:
                    module.directions[name] = head
                if selection:
                    module.ranges[name] = selection
        elif head == "assign" and keep_bodies:
            equal = words.index("=")
            module.assigns.append((words[1:equal], words[equal + 1:]))
        elif keep_bodies and len(words) > 3 and words[2] == "(" and words[-1] == ")":
            connections = {}
            position = 3
            while position < len(words) and words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    token = words[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                connections[pin] = words[start:position]
                position += 1
                if position < len(words) and words[position] == ",":
                    position += 1
            module.instances.append((head, words[1], connections))
    return modules


def cell_library(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"cell models {path} not found")
        for name, module in parse_verilog(path, keep_bodies=False).items():
            cells.setdefault(name, module)
    return cells


class Chains:
    def __init__(self, module, blocks, cells):
        self.module = module
        self.blocks = blocks
        self.cells = cells
        self.drivers = {}
        self.inputs = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.inputs.update(bits_of(module, port))
        for left, right in module.assigns:
            for net, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.drivers[net] = ("assign", source)
        for cell, name, connections in module.instances:
            definition = blocks.get(cell) or cells.get(cell) or cells.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
            if definition is None:
                fail(f"no model for cell {cell} (instance {name}) in {module.name}")
            for pin, tokens in connections.items():
                if definition.directions.get(pin) != "output":
                    continue
                pin_bits = bits_of(definition, pin)
                for pin_bit, net in zip(pin_bits, expression_bits(module, tokens)):
                    self.drivers[net] = ("cell", cell, name, pin_bit, connections)

    def input_net(self, connections, pin):
        nets = expression_bits(self.module, connections[pin])
        if len(nets) != 1:
            fail(f"pin {pin} has {len(nets)} bits")
        return nets[0]

    def trace(self, index, block_chains):
        net = f"scan_out[{index}]"
        flops = 0
        inversions = 0
        last = "scan_out"
        seen = set()
        while net != f"scan_in[{index}]":
            if net in self.inputs:
                fail(f"{self.module.name} chain {index} starts at {net}")
            if net in seen:
                fail(f"{self.module.name} chain {index} loops at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if net.startswith("const"):
                fail(f"{self.module.name} chain {index} is tied to {net[-1]} before {last}")
            if driver is None:
                fail(f"{self.module.name} chain {index}: {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, connections = driver
            last = name
            base = VT_SUFFIX.sub("", cell)
            if cell in block_chains:
                block_index = int(re.match(r"scan_out\[(\d+)\]", pin).group(1))
                length, block_inversions = block_chains[cell][block_index]
                flops += length
                inversions += block_inversions
                net = expression_bits(self.module, connections["scan_in"])[-1 - block_index]
            elif base.startswith(("BUF", "HB")):
                net = self.input_net(connections, "A")
            elif base.startswith("INV"):
                inversions += 1
                net = self.input_net(connections, "A")
            elif base.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = self.input_net(connections, "SI")
            else:
                fail(f"{self.module.name} chain {index}: {net} comes from {cell} {name}.{pin}")
        return flops, inversions


def wrapper(cell, base_module, target):
    pins = ", ".join(base_module.ports)
    lines = [f"module {cell} ({pins});"]
    for port in base_module.ports:
        lines.append(f"  {base_module.directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in base_module.ports)
    lines.append(f"  {target} core ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="project models that replace kit cells")
    parser.add_argument("--out", required=True, help="folder for chains.f and cells.v")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.block + arguments.models:
        if not Path(path).is_file():
            fail(f"{path} not found")
    cells = cell_library(arguments.cells)
    models = {}
    for path in arguments.models:
        models.update(parse_verilog(path, keep_bodies=False))

    # Hardened blocks first, so that the top's chains run through them
    block_chains = {}
    blocks = {}
    used = set()
    for path in arguments.block:
        for name, module in parse_verilog(path).items():
            blocks[name] = module
            tracer = Chains(module, {}, {**cells, **models})
            count = len(bits_of(module, "scan_out"))
            block_chains[name] = [tracer.trace(index, {}) for index in range(count)]
            used.update(cell for cell, _, _ in module.instances)
            print(f"{name}: {count} chains, lengths {' '.join(str(length) for length, _ in block_chains[name])}")

    top = parse_verilog(arguments.netlist).get(arguments.top)
    if top is None:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    used.update(cell for cell, _, _ in top.instances)
    tracer = Chains(top, blocks, {**cells, **models})
    count = len(bits_of(top, "scan_out"))
    chains = [tracer.trace(index, block_chains) for index in range(count)]
    flops = sum(1 for cell, _, _ in top.instances if VT_SUFFIX.sub("", cell).startswith("SDFH"))

    # Wrappers: other thresholds take the RVT model, and every clock gate the project's own
    gate_model = next((name for name in models if name.startswith("ICG")), None)
    wrappers = []
    for cell in sorted(used - set(blocks) - set(models)):
        base = VT_SUFFIX.sub("", cell)
        target = f"{base}_ASAP7_75t_R"
        if base.startswith("ICG") and gate_model:
            target = gate_model
        elif cell == target:
            continue
        definition = models.get(target) or cells.get(target)
        if definition is None:
            fail(f"no model for cell {cell}")
        wrappers.append(wrapper(cell, definition, target))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(
        f"// Generated by scripts/scan_chains.py for {arguments.netlist}\n" + "\n\n".join(wrappers) + "\n")
    plusargs = [f"+chains={count}"]
    for index, (length, inversions) in enumerate(chains):
        plusargs.append(f"+chain{index}_length={length}")
        plusargs.append(f"+chain{index}_inverted={inversions % 2}")
    (out / "chains.f").write_text("\n".join(plusargs) + "\n")

    print(f"{arguments.top}: {count} chains, {sum(length for length, _ in chains)} flops on them, "
          f"{flops} scan flops of its own")
    for index, (length, inversions) in enumerate(chains):
        print(f"  chain {index:2d}  length {length:5d}  {'inverted' if inversions % 2 else 'true'}")


if __name__ == "__main__":
    main()
