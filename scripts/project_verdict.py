#!/usr/bin/env python3
"""Verdict of make signoff over the project's own steps, against the list of open items."""
import argparse
import re
import sys

PROJECT_KEY = re.compile(r"([\w-]+)\.([\w.-]+)")


def read_pending(path):
    rows = []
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
        rows.append((number, match[1], match[2]))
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
    project_steps = set(results) | set(args.never)

    # A sign-off row (NAME:CHECK[:ITEM]) whose check names a project step stops the command's run,
    # so it is an error here too.
    project_rows = {}
    wrong = []
    for number, key, reason in read_pending(args.pending):
        where = f"{args.pending}:{number}"
        if ":" in key:
            check = key.split(":")[1]
            if check in project_steps:
                wrong.append(f"{where}: {key} names the project step {check} in the sign-off command's form; "
                             f"key it {key.split(':')[0]}.{check}")
            continue
        match = PROJECT_KEY.fullmatch(key)
        if not match:
            wrong.append(f"{where}: {key} is neither LEVEL.STEP nor the sign-off command's NAME:CHECK")
            continue
        if match[1] != args.level:
            continue
        if len(reason.split()) < 3:
            wrong.append(f"{where}: {key} needs a reason of three words or more, with its figure")
        if match[2] not in project_steps:
            wrong.append(f"{where}: {key} names no project step of {args.level}")
            continue
        project_rows[match[2]] = reason

    failed, listed = [], []
    for name, status in results.items():
        key = f"{args.level}.{name}"
        if name in project_rows and name in args.never:
            wrong.append(f"{key} may never be listed, and stands in {args.pending}")
        if status == 0:
            if name in project_rows:
                wrong.append(f"{key} stands in {args.pending} but passed: remove the row")
            continue
        if name in project_rows and name not in args.never:
            listed.append(f"{name} ({project_rows[name]})")
        else:
            failed.append(name)
    for name in set(args.never) - set(results):
        if name in project_rows:
            wrong.append(f"{args.level}.{name} may never be listed, and stands in {args.pending}")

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
