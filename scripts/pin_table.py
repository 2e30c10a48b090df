# Pin tables of the block abstract

import argparse
import fnmatch
import os
import re
import sys
from decimal import Decimal

from check_abstract import OUTLINE_LAYER, ParseError, normal_polygon, number, read_lef, touches

DIRECTIONS = {(0, -1): "south", (-1, 0): "west", (0, 1): "north", (1, 0): "east"}
OPPOSITE = {"south": "north", "north": "south", "west": "east", "east": "west"}
EDGE_ORDER = ["south", "west", "north", "east", "notch south", "notch west", "notch north", "notch east"]
IGNORED_COMMANDS = {"set_clock_uncertainty", "set_timing_derate", "set_load", "set_driving_cell", "set_false_path",
                    "set_propagated_clock"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(text):
    sys.exit(f"pin_table: error: {text}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the pin tables of the block's abstract by edge")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE_SDC",
                        help="constraints of each mode, named after the mode")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def decimal_text(value):
    return f"{Decimal(value).normalize():f}"


# Read the constraints

def split_words(text):
    words = []
    word = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise ValueError(f"unbalanced brackets in: {text}")
    if word:
        words.append(word)
    return words


def strip_braces(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.delays = {}
        self.clocks = {}
        self.bounds = {}
        self.constants = {}

    def match(self, patterns):
        found = []
        for pattern in patterns:
            names = [name for name in self.ports if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
            if not names:
                raise ValueError(f"no port matches {pattern}")
            found += names
        return found

    # Turn one word into a value: a list of words, or ports or clocks
    def evaluate(self, word, variables):
        if word.startswith("{*}"):
            return self.evaluate(word[3:], variables)
        if word.startswith("$"):
            name = word[1:]
            if name not in variables:
                raise ValueError(f"variable {name} is not set")
            return variables[name]
        if word.startswith("["):
            inner = split_words(word[1:-1])
            command, arguments = inner[0], [strip_braces(argument) for argument in inner[1:]]
            if command == "get_ports":
                return ("ports", self.match([name for argument in arguments for name in argument.split()]))
            if command == "get_clocks":
                return ("clocks", arguments)
            if command == "at_mean_arrival":
                return ["-clock", arguments[0]]
            if command == "all_inputs":
                return ("ports", [name for name, direction in self.ports.items() if direction == "INPUT"])
            if command == "all_outputs":
                return ("ports", [name for name, direction in self.ports.items() if direction == "OUTPUT"])
            raise ValueError(f"query {command} is not read")
        return strip_braces(word)

    def read(self, path, mode, variables=None):
        variables = {} if variables is None else variables
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line_number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            try:
                self.command(split_words(line), path, mode, variables)
            except (ValueError, IndexError) as error:
                fail(f"{path}: line {line_number}: {error}")

    def command(self, words, path, mode, variables):
        name = words[0]
        if name == "source":
            local = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", words[1])
            if local:
                self.read(os.path.join(os.path.dirname(path), local.group(1)), mode, variables)
            else:
                print(f"pin_table: skipped {words[1]}, which gives at_mean_arrival")
            return
        if name == "set":
            variables[words[1]] = self.evaluate(words[2], variables)
            return
        if name == "if":
            default = re.fullmatch(r"\{!\[info exists (\w+)\]\}", words[1])
            body = split_words(strip_braces(words[2])) if len(words) == 3 else []
            if not default or body[:2] != ["set", default.group(1)]:
                raise ValueError("only a default of the form if {![info exists NAME]} {set NAME VALUE} is read")
            if default.group(1) not in variables:
                self.command(body, path, mode, variables)
            return
        if name in IGNORED_COMMANDS:
            return
        values = []
        for word in words[1:]:
            value = self.evaluate(word, variables)
            if isinstance(value, list) and word.startswith("{*}"):
                values += value
            else:
                values.append(value)
        ports = [port for value in values if isinstance(value, tuple) and value[0] == "ports" for port in value[1]]
        numbers = [value for value in values if isinstance(value, str) and re.fullmatch(r"-?\d+(\.\d*)?", value)]
        if name == "create_clock":
            period = values[values.index("-period") + 1]
            clock = values[values.index("-name") + 1]
            for port in ports:
                self.clocks.setdefault(port, {})[mode] = (clock, period)
        elif name in ("set_input_delay", "set_output_delay"):
            if "-min" in values:
                return
            clock = values[values.index("-clock") + 1]
            kind = "input" if name == "set_input_delay" else "output"
            for port in ports:
                self.delays.setdefault(port, {})[mode] = (kind, clock, numbers[0])
        elif name == "set_max_delay":
            source = values[values.index("-from") + 1]
            if source[0] == "ports":
                for port in source[1]:
                    self.bounds.setdefault(port, {})[mode] = numbers[0]
        elif name == "set_case_analysis":
            for port in ports:
                self.constants.setdefault(port, {})[mode] = numbers[0]
        else:
            raise ValueError(f"command {name} is not read")

    # Write the budget and clock of a port over all modes
    def budget(self, port, modes):
        def by_mode(table, text):
            values = [table[mode] for mode in modes if mode in table]
            if len(set(values)) == 1 and len(values) == len(modes):
                return text(values[0])
            return ", ".join(f"{text(table[mode])} in {mode.replace('_', ' ')}" for mode in modes if mode in table)

        if port in self.clocks:
            return "", "clock, period " + by_mode(self.clocks[port], lambda value: f"{decimal_text(value[1])} ns")
        if port in self.delays:
            table = self.delays[port]
            clocks = sorted({clock for _, clock, _ in table.values()})
            kinds = sorted({kind for kind, _, _ in table.values()})
            if len(kinds) != 1:
                fail(f"port {port} is both an input and an output in the constraints")
            return ", ".join(clocks), kinds[0] + " " + by_mode(
                {mode: value[2] for mode, value in table.items()}, lambda value: f"{decimal_text(value)} ns")
        if port in self.bounds:
            return "none", "asynchronous, " + by_mode(self.bounds[port],
                                                      lambda value: f"{decimal_text(value)} ns to its synchronizer")
        if port in self.constants:
            return "none", "static, " + by_mode(self.constants[port], decimal_text)
        fail(f"port {port} has no clock, delay, bound or constant in the constraints")


# Find the outline's edges with the direction that each faces

def outline_edges(macro):
    outlines = [shape for shape in macro["obstructions"] if shape.layer == OUTLINE_LAYER]
    if len(outlines) != 1:
        fail(f"the abstract has {len(outlines)} outline polygons on {OUTLINE_LAYER}, not one")
    points = normal_polygon(outlines[0].points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = {}
    for start, end in zip(points, points[1:] + points[:1]):
        dx, dy = end[0] - start[0], end[1] - start[1]
        if dx and dy:
            fail(f"the outline edge from {start} to {end} is not horizontal or vertical")
        facing = DIRECTIONS[(int(dy > 0) - int(dy < 0), int(dx < 0) - int(dx > 0))]
        on_box = (dx == 0 and start[0] in (min(xs), max(xs))) or (dy == 0 and start[1] in (min(ys), max(ys)))
        name = facing if on_box else f"notch {OPPOSITE[facing]}"
        if name in edges:
            fail(f"the outline has two {name} edges")
        edges[name] = (start, end)
    return edges


# Group the pins of one edge into rows

def split_bit(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def rows_of_edge(pins, budgets):
    runs = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        key = (base, budgets[pin["name"]], pin["layer"])
        if runs and runs[-1][0] == key and bit is not None:
            runs[-1][1].append(pin)
        else:
            runs.append((key, [pin]))
    rows = []
    for (base, budget, layer), members in runs:
        bits = [split_bit(pin["name"])[1] for pin in members]
        if bits[0] is None or sorted(bits) == list(range(min(bits), max(bits) + 1)):
            rows.append((base, members, budget, layer))
        else:
            rows += [(base, [pin], budget, layer) for pin in members]
    return rows


def row_cells(base, members, budget, layer):
    bits = [split_bit(pin["name"])[1] for pin in members]
    if bits[0] is None:
        name = base
    elif len(bits) == 1:
        name = f"{base}[{bits[0]}]"
    else:
        name = f"{base}[{max(bits)}:{min(bits)}]"
    if len(bits) == 1:
        order = ""
    elif bits == sorted(bits):
        order = "lsb first"
    elif bits == sorted(bits, reverse=True):
        order = "msb first"
    else:
        order = "mixed"
    areas = sorted({pin["antenna"] for pin in members})
    kind = "gate" if members[0]["direction"] == "INPUT" else "diffusion"
    antenna = f"{kind} {number(areas[0])}" + (f" to {number(areas[-1])}" if len(areas) > 1 else "")
    positions = [pin["position"] for pin in members]
    clock, text = budget
    return [f"``{name}``", str(len(members)), number(min(positions)), number(max(positions)), order, layer,
            antenna, f"``{clock}``" if clock not in ("", "none") else clock, text]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    arguments = parse_arguments()

    # Read the abstract
    print(f"Reading {arguments.lef}")
    try:
        macros = read_lef(arguments.lef)
    except ParseError as error:
        fail(str(error))
    if len(macros) != 1:
        fail(f"{arguments.lef} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    signals = [pin for pin in macro["pins"].values() if not pin.is_supply()]
    edges = outline_edges(macro)

    # Read the budgets of each mode
    modes = []
    constraints = Constraints({pin.name: pin.direction for pin in signals})
    for path in arguments.sdc:
        mode = os.path.splitext(os.path.basename(path))[0]
        print(f"Reading {path} for mode {mode}")
        constraints.read(path, mode)
        modes.append(mode)
    budgets = {pin.name: constraints.budget(pin.name, modes) for pin in signals}

    # Place each signal pin on the edge that it touches
    by_edge = {}
    for pin in signals:
        if len(pin.shapes) != 1:
            fail(f"pin {pin.name} has {len(pin.shapes)} shapes, not one")
        shape = pin.shapes[0]
        found = [name for name, edge in edges.items() if touches(shape, [edge])]
        if len(found) != 1:
            fail(f"pin {pin.name} touches {len(found)} outline edges, not one")
        (x0, y0, x1, y1) = shape.box
        horizontal = edges[found[0]][0][1] == edges[found[0]][1][1]
        areas = pin.gate_areas if pin.direction == "INPUT" else pin.diff_areas
        if pin.direction not in ("INPUT", "OUTPUT") or len(areas) != 1:
            fail(f"pin {pin.name} ({pin.direction}) has {len(areas)} antenna areas of its direction")
        by_edge.setdefault(found[0], []).append({
            "name": pin.name, "direction": pin.direction, "layer": shape.layer, "antenna": areas[0],
            "position": round((x0 + x1) / 2 if horizontal else (y0 + y1) / 2, 4),
        })

    # Write one table per edge
    header = ["Pins", "Bits", "First, um", "Last, um", "Bit order", "Layer", "Antenna area, um2", "Clock", "Budget"]
    lines = [f".. Generated by scripts/pin_table.py from {arguments.lef}. Do not edit by hand.", ""]
    count = 0
    for name in sorted(by_edge, key=EDGE_ORDER.index):
        pins = sorted(by_edge[name], key=lambda pin: pin["position"])
        (ax, ay), (bx, by) = edges[name]
        if ay == by:
            where = f"y = {number(ay)} um, from x = {number(min(ax, bx))} to {number(max(ax, bx))} um"
            axis = "x"
        else:
            where = f"x = {number(ax)} um, from y = {number(min(ay, by))} to {number(max(ay, by))} um"
            axis = "y"
        title = f"{name.capitalize()} edge"
        rows = [row_cells(*row) for row in rows_of_edge(pins, budgets)]
        lines += [title, "-" * len(title), "",
                  f"{len(pins)} pins on {where}. Positions are the {axis} of the pin centres.", ""]
        lines += table(header, rows) + [""]
        count += len(pins)
        print(f"pin_table: {name} edge, {len(pins)} pins in {len(rows)} rows")
    if count != len(signals):
        fail(f"{count} of {len(signals)} signal pins were placed in the tables")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {arguments.output} with {count} signal pins on {len(by_edge)} edges")


if __name__ == "__main__":
    main()
