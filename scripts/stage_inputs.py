#!/usr/bin/env python3
"""Layout stage inputs against their recorded checksums"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def check_stage(line):
    match = re.match(r"^sha256sum\s+(.+?)\s*>\s*(\S+)\.new$", line)
    if not match:
        return [f"unread line: {line}"]
    files = match.group(1).split()
    record = Path(match.group(2))
    if not record.is_file():
        return [f"{record}: no recorded checksums"]
    recorded = []
    for entry in record.read_text().splitlines():
        fields = entry.split(maxsplit=1)
        if len(fields) != 2:
            return [f"{record}: unread entry {entry!r}"]
        recorded.append((fields[1], fields[0]))
    faults = []
    if [name for name, _ in recorded] != files:
        faults.append(f"{record}: the stage now reads {' '.join(files)}, "
                      f"it ran on {' '.join(name for name, _ in recorded)}")
    for name, value in recorded:
        if not Path(name).is_file():
            faults.append(f"{record}: no {name}")
        elif digest(name) != value:
            faults.append(f"{record}: {name} changed")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", type=Path, help="dry-run checksum commands, one stage a line")
    parser.add_argument("--release", help="commit whose files the date-driven stages are held to")
    parser.add_argument("--release-files", nargs="*", default=[])
    options = parser.parse_args()

    failed = 0
    stages = 0
    for listing in options.lists:
        if not listing.is_file():
            print(f"FAIL {listing}: no stage list")
            failed += 1
            continue
        lines = [line for line in listing.read_text().splitlines() if line.strip()]
        if not lines:
            print(f"FAIL {listing}: lists no stage")
            failed += 1
        for line in lines:
            stages += 1
            faults = check_stage(line)
            target = line.rsplit(">", 1)[-1].strip()[:-len(".new")] if ">" in line else line
            for fault in faults:
                print(f"FAIL {fault}")
            if faults:
                failed += 1
            else:
                print(f"PASS {target}: inputs equal to the checksums that the stage ran on")

    # Hold the date-driven stages' inputs to the release's commit
    if options.release:
        result = subprocess.run(["git", "diff", "--stat", "--exit-code", options.release, "--", *options.release_files],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL the ECO and metal-only inputs differ from {options.release}:\n{result.stdout}{result.stderr}")
            failed += 1
        else:
            print(f"PASS ECO and metal-only inputs equal to {options.release} ({len(options.release_files)} files)")

    print(f"{stages} stages checked, {failed} failed")
    if failed:
        print("FAIL: layout stage inputs changed")
        sys.exit(1)
    print("PASS: every layout stage's inputs are unchanged")


if __name__ == "__main__":
    main()
