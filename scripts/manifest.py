#!/usr/bin/env python3
"""Write the manifest of a delivery folder (SHA-256, size and path of every file), or compare it with a committed one.

The folder's own MANIFEST is left out of it.
"""
import argparse
import hashlib
import sys
from pathlib import Path

OWN_NAME = "MANIFEST"
HEADER = "# SHA-256, size in bytes and path of every file of the delivery; written by scripts/manifest.py\n"


def entries(folder):
    found = {}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if not path.is_file() or name == OWN_NAME:
            continue
        digest = hashlib.sha256()
        with path.open("rb") as reader:
            for block in iter(lambda: reader.read(1 << 22), b""):
                digest.update(block)
        found[name] = (digest.hexdigest(), path.stat().st_size)
    return found


def read(manifest):
    found = {}
    for line in manifest.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        digest, size, name = line.split(maxsplit=2)
        found[name] = (digest, int(size))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="delivery folder")
    parser.add_argument("manifest", help="manifest to write, or to compare with under --check")
    parser.add_argument("--check", action="store_true", help="compare the folder with the manifest")
    args = parser.parse_args()

    folder, manifest = Path(args.folder), Path(args.manifest)
    if not folder.is_dir():
        sys.exit(f"manifest: {folder} is missing")
    built = entries(folder)
    if not built:
        sys.exit(f"manifest: {folder} holds no files")

    if not args.check:
        manifest.parent.mkdir(parents=True, exist_ok=True)
        manifest.write_text(HEADER + "".join(f"{digest}  {size:>10}  {name}\n"
                                             for name, (digest, size) in built.items()))
        print(f"manifest: {len(built)} files of {folder} in {manifest}")
        return

    if not manifest.is_file():
        sys.exit(f"manifest: {manifest} is missing")
    expected = read(manifest)
    problems = [f"  missing   {name}" for name in expected if name not in built]
    problems += [f"  extra     {name}" for name in built if name not in expected]
    problems += [f"  differs   {name} ({built[name][1]} bytes, {expected[name][1]} committed)"
                 for name in built if name in expected and built[name] != expected[name]]
    if problems:
        print(f"manifest: {folder} does not match {manifest}:", *sorted(problems, key=lambda line: line.split()[1]),
              sep="\n")
        sys.exit(1)
    print(f"manifest: {len(built)} files of {folder} match {manifest}")


if __name__ == "__main__":
    main()
