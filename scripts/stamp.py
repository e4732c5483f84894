#!/usr/bin/env python3
"""Stamp file that changes only when a stage's inputs change"""

import argparse
import hashlib
import os
import re
import sys


def config_sections(path, names):
    """Lines of the named sections of a make settings file.

    A section begins at a label comment (no period, after a blank line) and
    runs to the next one.
    """
    wanted = set(names)
    found = set()
    keep = False
    blank = True
    lines = []
    with open(path) as config:
        for line in config:
            label = re.match(r"^# ([^.]+)$", line.rstrip())
            if label and blank:
                keep = label.group(1) in wanted
                if keep:
                    found.add(label.group(1))
            if keep:
                lines.append(line)
            blank = not line.strip()
    missing = wanted - found
    if missing:
        raise SystemExit(f"stamp: {path} has no section {sorted(missing)}")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts, NAME=VALUE")
    parser.add_argument("--config", action="append", default=[], help="FILE:Section,Section")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files:
        if not os.path.isfile(path):
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    for item in args.config:
        path, _, names = item.partition(":")
        digest.update(config_sections(path, names.split(",")).encode())
    for value in args.value:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    old = open(args.stamp).read() if os.path.exists(args.stamp) else ""
    name = os.path.basename(args.stamp)
    if old == text:
        print(f"stamp: {name} inputs unchanged")
        return 0
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as out:
        out.write(text)
    print(f"stamp: {name} inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
