#!/usr/bin/env python3
"""View SPEF against sign-off's extraction of the same DEF"""

import argparse
import sys
from pathlib import Path

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


# Split a SPEF into its header keys and the line where its body starts
def read_header(lines, path):
    header = {}
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
            return header, number
        words = line.split()
        if words and words[0].startswith("*"):
            header[words[0]] = words[1:]
    raise ValueError(f"{path}: no *NAME_MAP, *PORTS or *D_NET after the header")


def unit(words, key, path):
    if len(words) != 2:
        raise ValueError(f"{path}: unread {key} {' '.join(words)}")
    return float(words[0]), words[1]


def compare(view, signoff):
    faults = []
    view_lines = view.read_text().splitlines()
    signoff_lines = signoff.read_text().splitlines()
    view_header, view_start = read_header(view_lines, view)
    signoff_header, signoff_start = read_header(signoff_lines, signoff)

    # Hold the design, the name syntax and the units, the capacitance scale among them
    for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if view_header.get(key) != signoff_header.get(key):
            faults.append(f"{key} {' '.join(view_header.get(key) or ['missing'])} against "
                          f"{' '.join(signoff_header.get(key) or ['missing'])}")
    for key in UNITS:
        if key not in view_header or key not in signoff_header:
            faults.append(f"no {key} in {'the view' if key not in view_header else 'sign-off'}")
            continue
        ours = unit(view_header[key], key, view)
        theirs = unit(signoff_header[key], key, signoff)
        if ours[1] != theirs[1] or abs(ours[0] - theirs[0]) > 1e-9:
            faults.append(f"{key} {' '.join(view_header[key])} against {' '.join(signoff_header[key])}")

    # Require the body below the header to be equal line for line
    body = view_lines[view_start:]
    reference = signoff_lines[signoff_start:]
    for number, (ours, theirs) in enumerate(zip(body, reference)):
        if ours != theirs:
            faults.append(f"body line {view_start + number + 1} of the view differs: {ours[:80]!r} against {theirs[:80]!r}")
            break
    else:
        if len(body) != len(reference):
            faults.append(f"body of {len(body)} lines against {len(reference)}")
    return faults, len(body), signoff_header.get("*C_UNIT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", help="VIEW_SPEF=SIGNOFF_SPEF")
    options = parser.parse_args()

    failed = 0
    for pair in options.pairs:
        view, _, signoff = pair.partition("=")
        view, signoff = Path(view), Path(signoff)
        for path in (view, signoff):
            if not path.is_file():
                print(f"FAIL {view}: no file {path}")
                failed += 1
                break
        else:
            try:
                faults, lines, scale = compare(view, signoff)
            except ValueError as error:
                faults, lines, scale = [str(error)], 0, None
            for fault in faults:
                print(f"FAIL {view}: {fault}")
            if faults:
                failed += 1
            else:
                print(f"PASS {view}: equal to {signoff} below the header ({lines} lines, *C_UNIT {' '.join(scale)})")
    if failed:
        print(f"FAIL: {failed} of {len(options.pairs)} view SPEFs differ from sign-off's extraction")
        sys.exit(1)
    print(f"PASS: {len(options.pairs)} view SPEFs equal sign-off's extraction below their headers")


if __name__ == "__main__":
    main()
