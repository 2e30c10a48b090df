#!/usr/bin/env python3
"""List the cells of a flat gate-level netlist of one module as Tcl lists."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    return parser.parse_args()


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def main():
    arguments = parse_arguments()
    text = open(arguments.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit(f"part_cells: {arguments.netlist} holds {len(modules)} modules, not one")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"part_cells: {arguments.netlist} has assign statements, which the layout cannot take")

    # Read each instance with its pin connections
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = identifier(net)
            if net == "":
                continue
            if re.match(r"\d+'[bh]", net):
                sys.exit(f"part_cells: cell {identifier(name)} ties pin {pin} to a constant")
            pins.append((pin, net))
        cells.append((master, identifier(name), pins))
    if not cells:
        sys.exit(f"part_cells: no cell found in {arguments.netlist}")

    # Write one Tcl list a cell: master, name and pin-net pairs
    with open(arguments.output, "w") as output:
        for master, name, pins in cells:
            pairs = " ".join("{%s} {%s}" % (pin, net) for pin, net in pins)
            output.write("{%s} {%s} {%s}\n" % (master, name, pairs))
    print(f"part_cells: {len(cells)} cells of {modules[0]} written to {arguments.output}")


if __name__ == "__main__":
    main()
