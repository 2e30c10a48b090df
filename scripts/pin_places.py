#!/usr/bin/env python3
"""Write the place of every pin of a LEF abstract as a table for the pin stage."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract whose pins are kept")
    parser.add_argument("--source", required=True, help="what the abstract is, for the table's header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Take the first rectangle of each pin's port
    places = {}
    pin = layer = None
    with open(arguments.lef) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, layer = words[1], None
            elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
                if pin not in places:
                    sys.exit(f"pin_places: {arguments.lef} line {number}: pin {pin} has no rectangle")
                pin = None
            elif pin is not None and words[:1] == ["LAYER"] and words[-1:] == [";"]:
                layer = words[1]
            elif pin is not None and words[:1] == ["RECT"] and pin not in places:
                if layer is None or len(words) != 6:
                    sys.exit(f"pin_places: {arguments.lef} line {number}: cannot read '{line.strip()}'")
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                places[pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1)
    if pin is not None or not places:
        sys.exit(f"pin_places: {arguments.lef}: no complete pin list")

    with open(arguments.output, "w") as out:
        out.write(f"# Pin places of {arguments.source}\n")
        out.write("# Written by scripts/pin_places.py: port, layer, centre x and y, width and height in um\n")
        for name in sorted(places, key=lambda text: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", text)]):
            layer, x, y, width, height = places[name]
            out.write(f"{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}\n")
    print(f"Wrote {len(places)} pin places to {arguments.output}")


if __name__ == "__main__":
    main()
