#!/usr/bin/env python3
"""Compare a delivery with an earlier release's, each text view without its first line."""
import argparse
import hashlib
import sys
from pathlib import Path

TEXT = (".lef", ".lib", ".v", ".sdc")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as reader:
        if path.suffix in TEXT:
            reader.readline()
        for block in iter(lambda: reader.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("earlier")
    parser.add_argument("delivery")
    parser.add_argument("--differs", nargs="+", default=["gds/rxdsp.gds"])
    args = parser.parse_args()
    earlier, delivery = Path(args.earlier), Path(args.delivery)
    for folder in (earlier, delivery):
        if not folder.is_dir():
            sys.exit(f"compare_delivery: no folder {folder}")
    faults = []
    names = files(earlier)
    if not names:
        faults.append(f"{earlier} holds no file")
    for name in sorted(set(names) ^ set(files(delivery))):
        faults.append(f"{name} is in one delivery only")
    for name in sorted(set(names) & set(files(delivery))):
        same = digest(earlier / name) == digest(delivery / name)
        expected = name not in args.differs
        kind = "beyond its first line" if Path(name).suffix in TEXT else "byte for byte"
        print(f"{'equal  ' if same else 'differs'}  {name} ({kind})")
        if same != expected:
            faults.append(f"{name} {'is equal' if same else 'differs'} {kind}")
    for text in faults:
        print(f"FAIL  {text}")
    if faults:
        print(f"compare_delivery: FAIL, {len(faults)} files")
        sys.exit(1)
    print(f"compare_delivery: PASS, only {' '.join(args.differs)} differs from {earlier}")


if __name__ == "__main__":
    main()
