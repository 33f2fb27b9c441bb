#!/usr/bin/env python3
"""Write a content hash of the given files to a stamp file, touching it only when the hash changes."""
import hashlib
import sys
from pathlib import Path


def main():
    stamp, inputs = Path(sys.argv[1]), sys.argv[2:]
    digest = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
