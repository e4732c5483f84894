#!/usr/bin/env python3
"""Verdict of a stage's reports: fails on any failed check, gap or unmatched constraint"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("modes", nargs="+")
    parser.add_argument("--unmatched", required=True,
                        help="pattern of the log lines that tell of a constraint that names nothing")
    args = parser.parse_args()
    unmatched = re.compile(args.unmatched)
    folder = pathlib.Path(args.folder)
    failed = 0
    for mode in args.modes:
        checks = folder / f"{mode}.checks"
        log = folder / f"{mode}.log"
        print(f"stage_verdict: {mode}")
        if not checks.exists() or "checks done" not in checks.read_text():
            print(f"  FAIL the checks of {mode} did not run to the end (see {log})")
            failed += 1
            continue
        for line in checks.read_text().splitlines():
            if line.startswith(("FAIL", "figure", "pass")):
                print(f"  {line}")
            failed += line.startswith("FAIL")
        for line in log.read_text(errors="replace").splitlines():
            if unmatched.search(line):
                print(f"  FAIL constraint matches nothing: {line.strip()}")
                failed += 1
    print(f"stage_verdict: {'FAIL' if failed else 'PASS'} ({failed} failures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
