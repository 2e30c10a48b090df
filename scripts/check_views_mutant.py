#!/usr/bin/env python3
"""Faulty copies of a LEF abstract for the self-test of the abstract check."""

import argparse
import re
import sys


def pin_block(text, pin):
    match = re.search(rf"^(\s*)PIN {re.escape(pin)}\s*\n.*?^\s*END {re.escape(pin)}\s*$", text, re.M | re.S)
    if match is None:
        sys.exit(f"check_views_mutant: no pin {pin} in the abstract")
    return match


def obstruct(text, layers):
    """Add one obstruction over the whole bounding box on each layer."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        sys.exit("check_views_mutant: the abstract has no SIZE")
    shapes = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n" for layer in layers)
    if re.search(r"^\s*OBS\s*$", text, re.M):
        return re.sub(r"^(\s*OBS\s*\n)", lambda match: match.group(1) + shapes, text, count=1, flags=re.M)
    macro_end = list(re.finditer(r"^END\s+\S+\s*$", text, re.M))
    ends = [match for match in macro_end if match.group(0).split()[1] != "LIBRARY"]
    if not ends:
        sys.exit("check_views_mutant: no END of the macro")
    at = ends[-1].start()
    return text[:at] + "  OBS\n" + shapes + "  END\n" + text[at:]


def move(text, pin, dx, dy):
    """Move every shape of a pin."""
    match = pin_block(text, pin)

    def shifted(numbers):
        values = [float(value) for value in numbers.split()]
        moved = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
        return " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in moved)

    pattern = r"\b(RECT|POLYGON)((?:\s+MASK\s+\d+)?)\s+([-\d.\s]+?)\s*;"
    block, count = re.subn(pattern, lambda shape: f"{shape.group(1)}{shape.group(2)} {shifted(shape.group(3))} ;",
                           match.group(0))
    if count == 0:
        sys.exit(f"check_views_mutant: pin {pin} has no shape to move")
    return text[:match.start()] + block + text[match.end():]


def drop(text, pin, keyword):
    """Remove the statements of a pin that begin with a keyword."""
    match = pin_block(text, pin)
    block, count = re.subn(rf"^\s*{keyword}\b[^;]*;[ \t]*\n", "", match.group(0), flags=re.M)
    if count == 0:
        sys.exit(f"check_views_mutant: pin {pin} has no {keyword}")
    return text[:match.start()] + block + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--obstruct", nargs="+", metavar="LAYER", help="obstruct the bounding box on these layers")
    parser.add_argument("--pin", help="pin to move or to strip")
    parser.add_argument("--move", nargs=2, type=float, metavar=("DX", "DY"), help="move the pin by DX, DY um")
    parser.add_argument("--drop", metavar="KEYWORD", help="remove the pin's statements that begin with KEYWORD")
    arguments = parser.parse_args()
    text = open(arguments.abstract).read()
    if arguments.obstruct:
        text = obstruct(text, arguments.obstruct)
    if arguments.move:
        text = move(text, arguments.pin, *arguments.move)
    if arguments.drop:
        text = drop(text, arguments.pin, arguments.drop)
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
