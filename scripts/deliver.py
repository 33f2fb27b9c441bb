#!/usr/bin/env python3
"""Copy a built view into a delivery folder."""
import argparse
import re
import shutil
import sys
from pathlib import Path


def copy_text(source, target, banner, comment, release=None):
    with source.open("rb") as reader, target.open("wb") as writer:
        if release:
            first = reader.readline()
            old, new = (text.encode() for text in release)
            if old not in first:
                sys.exit(f"deliver: the first line of {source} does not name release {release[0]}")
            writer.write(first.replace(old, new, 1))
            shutil.copyfileobj(reader, writer, 1 << 22)
            return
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
    parser.add_argument("--release", nargs=2, metavar=("OLD", "NEW"),
                        help="a delivered text view of release OLD, whose first line is to name NEW")
    args = parser.parse_args()

    source, target = Path(args.source), Path(args.target)
    if not source.is_file():
        sys.exit(f"deliver: {source} is missing")
    target.parent.mkdir(parents=True, exist_ok=True)
    if args.banner or args.comment or args.release:
        copy_text(source, target, args.banner, args.comment, args.release)
    else:
        shutil.copyfile(source, target)


if __name__ == "__main__":
    main()
