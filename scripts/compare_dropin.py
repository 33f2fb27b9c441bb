#!/usr/bin/env python3
"""Check that a top can replace an earlier release's in a chip: its LEF (--part abstract), its clock
arrivals (--part arrival), or both."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

REFERENCE_LINE = re.compile(
    r"^handoff sdc: (\S+) (\S+) reference (\S+) clock (\S+) early ([-0-9.]+) late ([-0-9.]+) ps$")


class LefError(Exception):
    pass


def number(token):
    try:
        return Decimal(token).normalize()
    except InvalidOperation:
        return token


class Tokens:
    def __init__(self, path):
        with open(path) as reader:
            text = "\n".join(line.split("#", 1)[0] for line in reader)
        self.words = re.findall(r"[^\s;]+|;", text)
        self.position = 0

    def more(self):
        return self.position < len(self.words)

    def peek(self, ahead=0):
        if self.position + ahead >= len(self.words):
            raise LefError("the file ends inside a statement")
        return self.words[self.position + ahead]

    def take(self, count=1):
        words = [self.peek(index) for index in range(count)]
        self.position += count
        return words

    def statement(self):
        words = []
        while self.peek() != ";":
            words += self.take()
        self.position += 1
        return words


def geometry(tokens, shapes):
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words:
            shapes.add((layer, words[0], tuple(number(word) for word in words[1:])))
    tokens.take()


# Macros of a LEF
# Read as words, because MACRO, PIN, PORT, OBS and END take no semicolon. Numbers are kept as
# decimals, so 0.0840 equals 0.084.
def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.more():
        word = tokens.peek()
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.take(2) != ["END", word]:
                tokens.position -= 1
        elif word == "END":
            tokens.take(2)
        elif word == "MACRO":
            name = tokens.take(2)[1]
            if name in macros:
                raise LefError(f"macro {name} twice")
            macros[name] = read_macro(tokens, name)
        else:
            tokens.statement()
    if not macros:
        raise LefError("no macro")
    return macros


def read_macro(tokens, name):
    macro = {"name": name, "pins": {}, "obs": set()}
    while tokens.peek() != "END" or tokens.peek(1) != name:
        word = tokens.peek()
        if word == "PIN":
            pin_name = tokens.take(2)[1]
            if pin_name in macro["pins"]:
                raise LefError(f"pin {pin_name} twice in macro {name}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            tokens.take()
            geometry(tokens, macro["obs"])
        else:
            words = tokens.statement()
            if words[:1] in (["SIZE"], ["ORIGIN"], ["FOREIGN"], ["CLASS"]):
                macro[words[0]] = tuple(number(word) for word in words[1:])
    tokens.take(2)
    return macro


def read_pin(tokens, name):
    pin = {"shapes": set()}
    while tokens.peek() != "END" or tokens.peek(1) != name:
        if tokens.peek() == "PORT":
            tokens.take()
            geometry(tokens, pin["shapes"])
        else:
            words = tokens.statement()
            if words[:1] in (["DIRECTION"], ["USE"]):
                pin[words[0]] = " ".join(words[1:])
    tokens.take(2)
    return pin


def words_text(values):
    return " ".join(format(value, "f") if isinstance(value, Decimal) else value for value in values)


def shape_text(shape):
    layer, keyword, values = shape
    return f"{layer} {keyword} {words_text(values)}"


def compare_lefs(reference_path, path, faults):
    try:
        reference = read_lef(reference_path)
        new = read_lef(path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        faults.append(f"LEF cannot be read: {error}")
        return
    for name in sorted(set(reference) ^ set(new)):
        faults.append(f"macro {name} is in {reference_path if name in reference else path} only")
    for name in sorted(set(reference) & set(new)):
        old_macro, new_macro = reference[name], new[name]
        for keyword in ("SIZE", "ORIGIN", "FOREIGN", "CLASS"):
            before = words_text(old_macro.get(keyword, ("(none)",)))
            after = words_text(new_macro.get(keyword, ("(none)",)))
            if before != after:
                faults.append(f"macro {name} {keyword} {before} becomes {after}")
        old_pins, new_pins = old_macro["pins"], new_macro["pins"]
        for pin in sorted(set(old_pins) - set(new_pins)):
            faults.append(f"pin {pin} is missing")
        for pin in sorted(set(new_pins) - set(old_pins)):
            faults.append(f"pin {pin} is new")
        same_pins = 0
        for pin in sorted(set(old_pins) & set(new_pins)):
            before, after = old_pins[pin], new_pins[pin]
            count = len(faults)
            for keyword in ("DIRECTION", "USE"):
                if before.get(keyword) != after.get(keyword):
                    faults.append(f"pin {pin} {keyword} {before.get(keyword)} becomes {after.get(keyword)}")
            for shape in sorted(before["shapes"] - after["shapes"], key=shape_text):
                faults.append(f"pin {pin} shape {shape_text(shape)} is missing")
            for shape in sorted(after["shapes"] - before["shapes"], key=shape_text):
                faults.append(f"pin {pin} shape {shape_text(shape)} is new")
            same_pins += len(faults) == count
        for shape in sorted(old_macro["obs"] - new_macro["obs"], key=shape_text):
            faults.append(f"macro {name} obstruction {shape_text(shape)} is missing")
        for shape in sorted(new_macro["obs"] - old_macro["obs"], key=shape_text):
            faults.append(f"macro {name} obstruction {shape_text(shape)} is new")
        size = words_text(new_macro.get("SIZE", ()))
        print(f"LEF: macro {name}, size {size}, {same_pins} of {len(old_pins)} pins equal in direction, use and shapes")


# Arrivals
def parse_arrivals(texts):
    arrivals = {}
    for item in " ".join(texts).split():
        match = re.fullmatch(r"(\S+):(\S+)=([-0-9.]+)", item)
        if not match:
            sys.exit(f"compare_dropin: {item} is not CLOCK:CORNER=PS")
        arrivals[(match[1], match[2])] = float(match[3])
    if not arrivals:
        sys.exit("compare_dropin: no published arrival")
    return arrivals


def compare_arrivals(published, logs, tolerance, faults):
    measured = []
    for path in logs:
        try:
            with open(path) as reader:
                lines = reader.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            faults.append(f"log cannot be read: {error}")
            continue
        for line in lines:
            match = REFERENCE_LINE.match(line)
            if match:
                _, corner, pin, clock, early, late = match.groups()
                measured.append((clock, corner, (float(early) + float(late)) / 2, pin))
            elif line.startswith("handoff sdc:") and "reference" in line:
                faults.append(f"{path}: line not understood: {line}")

    print(f"{'clock':<6} {'corner':<6} {'published':>10} {'new':>9} {'difference':>10}  result")
    order = list(published)
    measured.sort(key=lambda row: order.index(row[:2]) if row[:2] in published else len(order))
    for clock, corner, mean, pin in measured:
        if (clock, corner) not in published:
            faults.append(f"{clock} at {corner} has no published arrival ({pin})")
            continue
        difference = round(mean - published[(clock, corner)], 3) + 0.0
        result = "PASS" if abs(difference) <= tolerance else "FAIL"
        print(f"{clock:<6} {corner:<6} {published[(clock, corner)]:>10.1f} {mean:>9.2f} {difference:>+10.2f}  {result}")
        if result == "FAIL":
            faults.append(f"{clock} at {corner}: mean arrival {mean:.2f} ps against {published[(clock, corner)]:.1f} ps published, "
                          f"{difference:+.2f} ps beyond {tolerance} ps")
    seen = {(clock, corner) for clock, corner, _, _ in measured}
    for clock, corner in sorted(set(published) - seen):
        faults.append(f"{clock} at {corner}: no reference arrival in the logs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", choices=("abstract", "arrival", "both"), default="both")
    parser.add_argument("--reference-lef")
    parser.add_argument("--lef")
    parser.add_argument("--reference-arrivals", nargs="+", metavar="CLOCK:CORNER=PS")
    parser.add_argument("--logs", nargs="+")
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()
    needed = {"abstract": ("reference_lef", "lef"), "arrival": ("reference_arrivals", "logs")}
    parts = ("abstract", "arrival") if args.part == "both" else (args.part,)
    for part in parts:
        for name in needed[part]:
            if not getattr(args, name):
                parser.error(f"--part {args.part} needs --{name.replace('_', '-')}")

    faults = []
    if "abstract" in parts:
        print(f"LEF: {args.lef} against {args.reference_lef}")
        compare_lefs(args.reference_lef, args.lef, faults)
    if "arrival" in parts:
        published = parse_arrivals(args.reference_arrivals)
        print(f"mean clock arrivals at the reference registers, tolerance {args.tolerance} ps")
        compare_arrivals(published, args.logs, args.tolerance, faults)

    label = {"abstract": "abstract", "arrival": "arrival", "both": "drop-in"}[args.part]
    for text in faults:
        print(f"FAIL  {text}")
    if faults:
        print(f"{label}: FAIL ({len(faults)} difference{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print(f"{label}: PASS")


if __name__ == "__main__":
    main()
