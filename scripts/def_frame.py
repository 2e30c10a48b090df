#!/usr/bin/env python3
"""Write the frame of a DEF: its header, die, rows, macros and pins, without other cells or wires."""

import argparse
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the frame's first line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Keep the header lines, the macros and the PINS section
    kept = [f"# Frame of {arguments.source}, written by scripts/def_frame.py\n"]
    macros = []
    in_components = False
    in_pins = False
    pins = 0
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                kept.append(f"COMPONENTS {len(macros)} ;\n")
                kept.extend(macros)
                kept.append(line)
            elif in_components and " RM_IHPSG13_" in line:
                macros.append(line)
            if line.startswith("PINS "):
                in_pins = True
            if in_pins or line.startswith(KEPT):
                kept.append(line)
            if in_pins and line.lstrip().startswith("- "):
                pins += 1
            if line.startswith("END PINS"):
                in_pins = False
    if pins == 0 or not macros or not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"def_frame: {arguments.def_file} has no pins, no macros or no die area")
    kept.append("END DESIGN\n")
    with open(arguments.output, "w") as out:
        out.writelines(kept)
    print(f"Wrote the frame of {arguments.def_file} with {len(macros)} macros and {pins} pins to {arguments.output}")


if __name__ == "__main__":
    main()
