#!/usr/bin/env python3
# ============================================================================
# release_wiring.py
# RTL files unchanged since a release, but for scan_en
# ============================================================================
"""Compares the RTL of a release with the current RTL.

Every file must be the same in both, except the units named by --changed.
The top may differ only by added scan_en connections.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

SCAN_CONNECTION = re.compile(r"^\s*\.scan_en\s*\(\s*scan_en\s*\)\s*,?\s*$")


def sources(folder):
    return {path.relative_to(folder).as_posix(): path
            for path in sorted(folder.rglob("*")) if path.is_file()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path)
    parser.add_argument("current", type=Path)
    parser.add_argument("--top", default="ptr_analyzer")
    parser.add_argument("--changed", nargs="+", default=[],
                        help="modules whose files may differ")
    args = parser.parse_args()

    release = sources(args.release)
    current = sources(args.current)
    if not release or not current:
        print("FAIL an RTL folder is empty or missing")
        return 1

    changed = {f"{name}.sv" for name in args.changed}
    faults = []

    for name in sorted(set(current) - set(release)):
        if name not in changed:
            faults.append(f"{name} is new since the release")
    for name in sorted(set(release) - set(current)):
        faults.append(f"{name} of the release is gone")

    connections = 0
    for name in sorted(set(release) & set(current)):
        if name in changed:
            continue
        before = release[name].read_text().splitlines()
        after = current[name].read_text().splitlines()
        if before == after:
            continue
        if name != f"{args.top}.sv":
            faults.append(f"{name} differs from the release")
            continue
        for line in difflib.unified_diff(before, after, lineterm="", n=0):
            if line.startswith(("---", "+++", "@@")):
                continue
            if line.startswith("+") and SCAN_CONNECTION.match(line[1:]):
                connections += 1
            else:
                faults.append(f"{name}: {line.strip()}")

    unchanged = len(set(release) & set(current)) - len(changed & set(release))
    print(f"{unchanged} files compared, {connections} scan_en connections added to the top")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS every other file as in the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
