#!/usr/bin/env python3
"""Copy a built view into a delivery folder.

A text view whose first line is its writer's own "generated-by:" comment gets a line naming the
release instead, so that the delivery names no tool. A netlist, which has no such line, can get
a comment line ahead of its first. Other files are copied unchanged.
"""
import argparse
import re
import shutil
import sys
from pathlib import Path


def copy_text(source, target, banner, comment):
    with source.open("rb") as reader, target.open("wb") as writer:
        if comment:
            writer.write(b"// " + comment.encode() + b"\n")
        first = reader.readline()
        match = re.match(rb"^(\s*(?:#|/\*|//)\s*)generated-by:.*?(\s*\*/)?(\r?\n)$", first)
        if match and banner:
            first = match.group(1) + banner.encode() + (match.group(2) or b"") + match.group(3)
        writer.write(first)
        shutil.copyfileobj(reader, writer, 1 << 22)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--banner", default="", help="first line for a text view that names its writer")
    parser.add_argument("--comment", default="", help="a comment line to put ahead of a netlist")
    args = parser.parse_args()

    source, target = Path(args.source), Path(args.target)
    if not source.is_file():
        sys.exit(f"deliver: {source} is missing")
    target.parent.mkdir(parents=True, exist_ok=True)
    if args.banner or args.comment:
        copy_text(source, target, args.banner, args.comment)
    else:
        shutil.copyfile(source, target)


if __name__ == "__main__":
    main()
