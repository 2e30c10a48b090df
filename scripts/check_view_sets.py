#!/usr/bin/env python3
"""Library sets of the hand-off timing views"""

import argparse
import re
import sys
from pathlib import Path

LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)


def read_model(path):
    text = path.read_text()
    found = LIBRARY.search(text)
    if found is None:
        raise ValueError(f"{path} has no library group")
    return found.group(1), text[found.end():]


def check_level(folder, top, tags, corners, modes):
    faults = []
    bodies = {}
    for tag in tags:
        prefix = f"{top}.{tag}." if tag else f"{top}."
        for corner in corners:
            path = folder / f"{prefix}{corner}.lib"
            if not path.is_file():
                faults.append(f"no model {path}")
                continue
            try:
                name, body = read_model(path)
            except ValueError as error:
                faults.append(str(error))
                continue
            expected = "_".join(part for part in (top, tag, corner) if part)
            if name != expected:
                faults.append(f"{path} holds library {name}, not {expected}")
            bodies[tag, corner] = body
            for mode in modes:
                sdc = folder / f"{prefix}{mode}.{corner}.sdc"
                if not sdc.is_file():
                    faults.append(f"no integration SDC {sdc}")

    # Require every revision set to differ from the main set, so that a copy under the other name fails
    for tag in tags[1:]:
        for corner in corners:
            if (tag, corner) in bodies and ("", corner) in bodies and bodies[tag, corner] == bodies["", corner]:
                faults.append(f"the {tag} model at {corner} equals the main set's below its library name")
    return faults, len(bodies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", required=True, help="FOLDER=TOP")
    parser.add_argument("--sets", nargs="+", required=True, help="set tags, - for the main set, which comes first")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()
    tags = ["" if tag == "-" else tag.rstrip(".") for tag in options.sets]
    if tags[0] != "":
        parser.error("the main set (-) must come first")

    failed = 0
    for entry in options.levels:
        folder, _, top = entry.partition("=")
        print(f"Checking the sets {' '.join(tag or 'main' for tag in tags)} in {folder}")
        faults, models = check_level(Path(folder), top, tags, options.corners, options.modes)
        for fault in faults:
            print(f"FAIL {folder}: {fault}")
        if faults:
            failed += 1
        else:
            print(f"PASS {folder}: {models} models, each named after its set and corner, with their SDCs")
    if failed:
        print(f"FAIL: {failed} of {len(options.levels)} levels have a faulty set of timing views")
        sys.exit(1)
    print(f"PASS: every set of {len(options.levels)} levels is complete and named after its revision")


if __name__ == "__main__":
    main()
