#!/usr/bin/env python3
"""Digest of the post-layout comparisons with sign-off"""

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(func|scan_shift), (slow|typ|fast) \(\S+\), (setup|hold)$")
BASIS = re.compile(r"^Timed with the (.+)$")
ROW = re.compile(r"^(.+?)\s+(-?[0-9]+\.[0-9]+|missing)\s+(-?[0-9]+\.[0-9]+|missing)\s+([+-][0-9]+\.[0-9]+|\S+)$")


# Read one level's comparison into its basis and sections of group rows
def read(path):
    sections = {}
    current = None
    basis = None
    for line in path.read_text().splitlines():
        match = BASIS.match(line)
        if match and current is None:
            basis = match.group(1)
            continue
        match = SECTION.match(line)
        if match:
            current = sections.setdefault(match.groups(), [])
            continue
        if current is None or not line.strip() or line.startswith("group "):
            continue
        if line.startswith(("largest difference", "PASS", "FAIL", "Reading")):
            current = None
            continue
        row = ROW.match(line)
        if not row:
            raise ValueError(f"{path}: unread line {line!r}")
        current.append(row.groups())
    if not sections:
        raise ValueError(f"{path}: no section")
    if basis is None:
        raise ValueError(f"{path}: no line naming the basis")
    return basis, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("comparisons", nargs="+", help="LEVEL=comparison.txt")
    options = parser.parse_args()

    levels = []
    for pair in options.comparisons:
        level, _, name = pair.partition("=")
        try:
            levels.append((level, *read(Path(name))))
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            sys.exit(1)
    bases = {basis for _, basis, _ in levels}
    if len(bases) != 1:
        print(f"FAIL: the levels are timed on different bases: {', '.join(sorted(bases))}")
        sys.exit(1)

    print(f"Post-layout reports on sign-off's basis against sign-off, run {options.run}, commit {options.commit}")
    print(f"Every level is timed with the {bases.pop()}, on sign-off's extraction.")
    print("Written by scripts/post_layout_digest.py from each level's comparison.txt (make post-layout).")
    print("Groups within 3 ns of failing on either side; slack and differences in ns.")
    print()
    print(f"{'level':15} {'mode':10} {'corner':6} {'check':5} {'groups':>6} {'worst':>7} {'sign-off':>8} {'largest':>8}  group")
    for level, _, sections in levels:
        for (mode, corner, check), rows in sections.items():
            groups = [row for row in rows if row[0] != "all endpoints"]
            total = [row for row in rows if row[0] == "all endpoints"]
            if not total or any("missing" in row for row in rows):
                print(f"FAIL {level} {mode} {corner} {check}: no total or a missing group")
                sys.exit(1)
            largest = max(groups, key=lambda row: abs(float(row[3]))) if groups else ("none", "", "", "+0.000")
            print(f"{level:15} {mode:10} {corner:6} {check:5} {len(groups):6d} {float(total[0][1]):7.3f} "
                  f"{float(total[0][2]):8.3f} {largest[3]:>8}  {largest[0]}")


if __name__ == "__main__":
    main()
