#!/usr/bin/env python3
"""Verdict of make signoff over the project's own steps.

Each step is given as NAME=STATUS (0 passed, anything else failed). A failed step whose key
LEVEL:NAME stands in the pending file is open, not failed; a step that may never be listed
(--never) fails the target whatever the file says, and a row for it is an error; a row under which
nothing fails must be removed. The verdict is FAIL (exit 1) if any step failed unlisted or a row
is wrong, OPEN while a listed step fails (exit 0, or 1 with --release, since a release may leave
nothing open), and PASS when every step passed.
"""
import argparse
import re
import sys


def read_pending(path):
    rows = {}
    try:
        with open(path) as reader:
            lines = reader.read().splitlines()
    except FileNotFoundError:
        return rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", text)
        if not match:
            sys.exit(f"project verdict: {path}:{number}: a row needs a key and a reason: {line}")
        rows[match[1]] = match[2]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level whose project steps these are")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--never", action="append", default=[], help="a step that may never be listed (repeatable)")
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--label", default="make signoff")
    parser.add_argument("steps", nargs="*", metavar="NAME=STATUS")
    args = parser.parse_args()

    results = {}
    for item in args.steps:
        match = re.fullmatch(r"([\w.-]+)=(-?\d+)", item)
        if not match:
            sys.exit(f"project verdict: step not understood: {item}")
        results[match[1]] = int(match[2])
    if not results:
        sys.exit("project verdict: no step was given")
    rows = read_pending(args.pending)
    prefix = f"{args.level}:"
    project_rows = {key[len(prefix):]: reason for key, reason in rows.items() if key.startswith(prefix)
                    and key[len(prefix):] in results}

    failed, listed, wrong = [], [], []
    for name, status in results.items():
        if name in project_rows and name in args.never:
            wrong.append(f"{args.level}:{name} may never be listed, and stands in {args.pending}")
        if status == 0:
            if name in project_rows:
                wrong.append(f"{args.level}:{name} stands in {args.pending} but passed: remove the row")
            continue
        if name in project_rows and name not in args.never:
            listed.append(f"{name} ({project_rows[name]})")
        else:
            failed.append(name)

    for text in wrong:
        print(f"{args.label}: {text}")
    for text in listed:
        print(f"{args.label}: open: {text}")
    if failed or wrong:
        print(f"{args.label}: FAIL: failed: {' '.join(failed) or '(none)'}; rows wrong: {len(wrong)}")
        sys.exit(1)
    if listed:
        print(f"{args.label}: OPEN: {len(listed)} step{'s' if len(listed) > 1 else ''} listed in {args.pending}"
              f"{'; a release may leave nothing open' if args.release else ''}")
        sys.exit(1 if args.release else 0)
    print(f"{args.label}: PASS: every step passed")


if __name__ == "__main__":
    main()
