#!/usr/bin/env python3
# Power breakdown by unit and kind

import argparse
import math
import os
import re
import sys
import time
from fnmatch import fnmatchcase

# Name the units by instance prefix, in table order
# A unit without instances is left out of the tables, so the two-lane
# derivative, whose threshold decoder sits beside each lane, takes the same list.
LANES = 4
LANE_UNITS = [
    ("ingest", ["u_ingest"]),
    ("engine", ["u_engine"]),
    ("store", ["u_store"]),
    ("servo", ["u_servo"]),
    ("outputs", ["u_output", "u_dac"]),
    ("gates", ["u_lane_gate", "u_flag_gate"]),
    ("threshold mask", ["u_mask"]),
]
UNITS = [("tracker", ["u_tracker"])]
UNITS += [(f"lane {lane} {name}", [f"lane[{lane}].{prefix}" for prefix in prefixes])
          for lane in range(LANES) for name, prefixes in LANE_UNITS]
UNITS += [
    ("register file", ["u_config"]),
    ("bridge", ["u_bridge"]),
    ("parser", ["u_parser"]),
    ("reset synchronizers", ["u_core_reset", "u_link_reset"]),
    ("sleep control", ["u_sleep", "u_sleep_gate"]),
    ("threshold mask, lanes 0 and 1", ["lane_pair[0].u_mask"]),
    ("threshold mask, lanes 2 and 3", ["lane_pair[1].u_mask"]),
]

# Name the rows outside the units
ALWAYS_ON_CLOCK = "always-on clock tree"
SHARED_CLOCK = "clock tree above the units"
SHARED_LOGIC = "shared logic"
PORTS = "ports"
OTHER = "other"
OTHER_NAMES = ["spare_*", "tie_split_*", "FILLER*", "ANTENNA*", "TAP*"]
SPARE_NAME = "spare_*"
SLEEP_GATE = "u_sleep_gate"

# Name the kinds, the clock tree by instance and the rest by cell
KINDS = ["clock tree", "clock gates", "flip-flops", "SRAMs", "logic"]
CLOCK_TREE_NAMES = ["clkbuf_*", "clkload*", "macro_clock_*", "sleep_clock_*", "always_on_*"]
CELL_KINDS = [
    ("SRAMs", "RM_IHPSG13_*", "memory"),
    ("clock gates", "sg13g2_slgcp_*", "clock gate"),
    ("clock gates", "sg13g2_lgcp_*", "clock gate"),
    ("flip-flops", "sg13g2_*df*", "flip-flop"),
    ("flip-flops", "sg13g2_dll*", "latch"),
    ("flip-flops", "sg13g2_dlh*", "latch"),
]

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_W = 1e-6

PORT = None
HIERARCHY = re.compile(r"^((?:\w+\[\d+\]\.)?\w+)[./]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\s]+)\s*;|\}')
BUS_RANGE = re.compile(r"^(.*)\[(\d+)(?::(\d+))?\]$")


def fail(text):
    sys.exit(f"power_breakdown: error: {text}")


def progress(text):
    print(text, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Break the power of a sign-off run down by unit and kind")
    parser.add_argument("--table", required=True, help="instance table of the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the power check judged")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file of the cells, repeatable")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    return parser.parse_args()


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the power table

def read_table(path):
    rows = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1: header {' '.join(header)!r} differs from {' '.join(HEADER)!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: {len(fields)} columns, expected {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: power {' '.join(fields[2:])!r} is not numeric")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: power {' '.join(fields[2:])!r} is not finite")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values, number)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Read pin directions, clock pins and state elements from Liberty

class Library:
    def __init__(self):
        self.cells = {}
        self.source = {}

    def read(self, path):
        with open_input(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        bus_types = {}
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                stack.append({"group": group, "name": argument.strip('"'), "attributes": {}, "members": []})
            elif attribute:
                if stack:
                    stack[-1]["attributes"][attribute] = value.strip('"')
            else:
                if not stack:
                    fail(f"{path}: unbalanced braces near offset {match.start()}")
                self.close(path, stack.pop(), stack, bus_types)
        if stack:
            fail(f"{path}: {len(stack)} groups left open at the end")

    def close(self, path, entry, stack, bus_types):
        group, name, attributes = entry["group"], entry["name"], entry["attributes"]
        parent = stack[-1] if stack else None
        if group == "type":
            if "bit_from" in attributes and "bit_to" in attributes:
                bus_types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        elif group in ("pin", "bus") and parent is not None:
            parent["members"].append(entry)
        elif group in ("ff", "latch", "memory", "statetable") and parent is not None:
            parent["attributes"]["state " + group] = "true"
        elif group == "cell":
            if name in self.cells:
                fail(f"cell {name} is in both {self.source[name]} and {path}")
            self.cells[name] = self.cell(path, entry, bus_types)
            self.source[name] = path

    def cell(self, path, entry, bus_types):
        attributes = entry["attributes"]
        directions = {}
        clocks = set()
        for member in entry["members"]:
            for pin, direction, clock in self.pins(path, entry["name"], member, bus_types):
                directions[pin] = direction
                if clock:
                    clocks.add(pin)
        if "clock_gating_integrated_cell" in attributes:
            state = "clock gate"
        elif "state memory" in attributes:
            state = "memory"
        elif "state ff" in attributes:
            state = "flip-flop"
        elif "state latch" in attributes:
            state = "latch"
        elif "state statetable" in attributes:
            fail(f"{path}: cell {entry['name']} has a state table but is neither a clock gate nor a memory")
        else:
            state = None
        return {"directions": directions, "clocks": clocks, "state": state}

    # Expand a bus into bits, each with the bus direction unless its own pin group gives one
    def pins(self, path, cell, member, bus_types):
        attributes = member["attributes"]
        direction = attributes.get("direction")
        clock = attributes.get("clock") == "true"
        if member["group"] == "pin":
            for name in member["name"].split(","):
                name = name.strip().strip('"')
                if direction is None:
                    fail(f"{path}: pin {name} of cell {cell} has no direction")
                yield name, direction, clock
            return
        bus_type = attributes.get("bus_type")
        if bus_type not in bus_types:
            fail(f"{path}: bus {member['name']} of cell {cell} has an unknown bus type {bus_type}")
        first, last = bus_types[bus_type]
        bits = {f"{member['name']}[{bit}]": direction for bit in range(min(first, last), max(first, last) + 1)}
        for inner in member["members"]:
            match = BUS_RANGE.match(inner["name"])
            inner_direction = inner["attributes"].get("direction")
            if not match or inner_direction is None:
                continue
            high = int(match[2])
            low = int(match[3]) if match[3] is not None else high
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{match[1]}[{bit}]"] = inner_direction
        for name, bit_direction in bits.items():
            if bit_direction is None:
                fail(f"{path}: bit {name} of cell {cell} has no direction")
            yield name, bit_direction, clock


# Read instances, ports and connections from the DEF

class Design:
    def __init__(self, path, library):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        section = None
        statement = None
        in_connections = False
        declared = {}
        with open_input(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                    if section == "PINS" and statement:
                        fail(f"{path} line {number}: the last pin statement is not closed")
                    section = None
                    if words[1] == "NETS":
                        break
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.component(number, words, library)
                elif section == "PINS":
                    statement = (statement or []) + words
                    if statement[-1] == ";":
                        self.port(number, statement)
                        statement = None
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        self.drivers[net] = []
                        self.loads[net] = []
                        in_connections = True
                    if in_connections:
                        text = line
                        for end in (" + ", ";"):
                            if end in text:
                                text = text[:text.index(end)]
                                in_connections = False
                        for instance, pin in CONNECTION.findall(text):
                            self.connect(number, net, instance, pin, library)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in declared:
                fail(f"{path}: no {name} section")
        counts = {"COMPONENTS": len(self.cells), "PINS": len(self.ports), "NETS": len(self.drivers)}
        for name, count in counts.items():
            if count != declared[name]:
                fail(f"{path}: {count} entries in {name}, {declared[name]} declared")

    def component(self, number, words, library):
        name = words[1].replace("\\", "")
        cell = words[2]
        if cell not in library.cells:
            fail(f"{self.path} line {number}: cell {cell} of instance {name} is in no Liberty file")
        self.cells[name] = cell
        self.pins[name] = []

    def port(self, number, words):
        name = words[1].replace("\\", "")
        if "DIRECTION" not in words:
            fail(f"{self.path} line {number}: port {name} has no direction")
        self.ports[name] = words[words.index("DIRECTION") + 1]

    def connect(self, number, net, instance, pin, library):
        instance = instance.replace("\\", "")
        if instance == "PIN":
            direction = self.ports.get(pin.replace("\\", ""))
            if direction is None:
                fail(f"{self.path} line {number}: net {net} names an unknown port {pin}")
            if direction in ("INPUT", "INOUT"):
                self.drivers[net].append(PORT)
            if direction in ("OUTPUT", "INOUT"):
                self.loads[net].append(PORT)
            return
        if instance not in self.cells:
            fail(f"{self.path} line {number}: net {net} names an unknown instance {instance}")
        cell = self.cells[instance]
        direction = library.cells[cell]["directions"].get(pin)
        if direction is None:
            fail(f"{self.path} line {number}: pin {pin} of instance {instance} is not a pin of cell {cell} "
                 f"in {library.source[cell]}")
        if direction not in ("input", "output", "inout"):
            fail(f"{self.path} line {number}: pin {pin} of cell {cell} has direction {direction}")
        if direction != "input":
            self.drivers[net].append(instance)
        if direction != "output":
            self.loads[net].append(instance)
        self.pins[instance].append((pin, direction, net))


# Decide the kind of an instance

def kind_of(name, cell, library):
    state = library.cells[cell]["state"]
    kinds = [(kind, needed) for kind, pattern, needed in CELL_KINDS if fnmatchcase(cell, pattern)]
    if any(fnmatchcase(name, pattern) for pattern in CLOCK_TREE_NAMES):
        if kinds or state:
            fail(f"instance {name} is named as a clock tree cell but its cell {cell} is a {state or kinds[0][0]}")
        return "clock tree"
    if kinds:
        kind, needed = kinds[0]
        if state != needed:
            fail(f"cell {cell} of instance {name} is taken for {kind} by its name, "
                 f"but its Liberty state is {state or 'none'}")
        return kind
    if state:
        fail(f"cell {cell} of instance {name} is a {state} in Liberty but matches no kind by name")
    return "logic"


# Book every instance to a row

class Booking:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.prefixes = {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}
        self.row = {}
        self.kind = {}
        self.pending = set()
        self.spares_in_use = self.find_spares_in_use()
        for name, cell in design.cells.items():
            self.kind[name] = kind_of(name, cell, library)
            unit = self.named_unit(name)
            if unit:
                self.row[name] = unit
            else:
                self.pending.add(name)
        self.sleep_gates = self.find_sleep_gates()
        self.load_memo = {}
        for name in sorted(self.pending):
            self.resolve(name)

    def named_other(self, name):
        if any(fnmatchcase(name, pattern) for pattern in OTHER_NAMES):
            return True
        return not self.library.cells[self.design.cells[name]]["directions"]

    # Find the spares wired to loads, also through other spares
    # An ECO builds its logic from spare gates, so such a spare is booked
    # like a cell without a unit prefix, and only idle spares and their ties
    # go to the other row.
    def find_spares_in_use(self):
        spares = set()
        for name, cell in self.design.cells.items():
            if fnmatchcase(name, SPARE_NAME) and "input" in self.library.cells[cell]["directions"].values():
                spares.add(name)
        used = set()
        changed = True
        while changed:
            changed = False
            for name in sorted(spares - used):
                loads = [load for net in self.outputs(name) for load in self.design.loads[net]]
                if any(load is PORT or load in used or not self.named_other(load) for load in loads):
                    used.add(name)
                    changed = True
        return used

    # Find the cells of the sleep gate, which stops the whole block between frames
    def find_sleep_gates(self):
        cells = [name for name in self.design.cells if name.startswith((SLEEP_GATE + ".", SLEEP_GATE + "/"))]
        gates = {name for name in cells if self.kind[name] == "clock gates"}
        if cells and not gates:
            fail(f"{SLEEP_GATE} holds {len(cells)} cells but no clock gate, first {sorted(cells)[0]}")
        return gates

    def named_unit(self, name):
        if name in self.spares_in_use:
            return None
        if self.named_other(name):
            return OTHER
        match = HIERARCHY.match(name)
        if not match:
            return None
        if match[1] not in self.prefixes:
            fail(f"instance {name} is in hierarchy {match[1]}, which is in no unit")
        return self.prefixes[match[1]]

    def outputs(self, name):
        return [net for pin, direction, net in self.design.pins[name] if direction != "input"]

    def inputs(self, name):
        return [net for pin, direction, net in self.design.pins[name] if direction != "output"]

    # Collect the units of a cell's loads, through other cells without a unit
    def load_units(self, name):
        if name in self.load_memo:
            return self.load_memo[name]
        self.load_memo[name] = frozenset()
        units = set()
        for net in self.outputs(name):
            for load in self.design.loads[net]:
                if load is PORT or load == name or self.row.get(load) == OTHER:
                    continue
                if load in self.pending:
                    units |= self.load_units(load)
                else:
                    units.add(self.row[load])
        self.load_memo[name] = frozenset(units)
        return self.load_memo[name]

    def resolve(self, name):
        if name in self.row:
            return self.row[name]
        self.row[name] = PORTS
        units = self.load_units(name)
        if self.kind[name] == "clock tree" and self.sleep_gates and not self.below_sleep(name):
            row = ALWAYS_ON_CLOCK
        elif len(units) == 1:
            row = next(iter(units))
        elif units:
            row = SHARED_CLOCK if self.kind[name] == "clock tree" else SHARED_LOGIC
        else:
            # Book a cell that drives only ports, or nothing, with its drivers
            sources = set()
            for net in self.inputs(name):
                for driver in self.design.drivers[net]:
                    if driver is PORT or driver == name or self.row.get(driver) == OTHER:
                        continue
                    sources.add(self.resolve(driver))
            sources.discard(PORTS)
            if len(sources) == 1:
                row = next(iter(sources))
            elif sources:
                row = SHARED_LOGIC
            else:
                row = PORTS
        self.row[name] = row
        return row

    # Follow a cell's clock up through buffers, inverters and clock gates
    # A clock gate is passed through its clock pin, so the path of a flip-flop
    # behind a lane gate goes on up to the sleep gate where there is one.
    def clock_path(self, name):
        path = []
        nets = self.clock_inputs(name)
        if len(nets) != 1:
            return path
        net = nets[0]
        for step in range(100):
            drivers = self.design.drivers[net]
            if len(drivers) != 1 or drivers[0] is PORT:
                break
            path.append(drivers[0])
            nets = self.clock_inputs(drivers[0]) if self.kind[drivers[0]] == "clock gates" else self.inputs(drivers[0])
            if len(nets) != 1:
                break
            net = nets[0]
        return path

    def clock_inputs(self, name):
        clocks = self.library.cells[self.design.cells[name]]["clocks"]
        if clocks:
            return [net for pin, direction, net in self.design.pins[name] if pin in clocks]
        return self.inputs(name)

    def behind_gate(self, name):
        return any(self.kind[driver] == "clock gates" for driver in self.clock_path(name))

    def below_sleep(self, name):
        return any(driver in self.sleep_gates for driver in self.clock_path(name))


# Write the tables

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    arguments = parse_arguments()
    started = time.time()

    # Remove an earlier output, so that a failed run leaves none
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    progress(f"Reading {arguments.table}")
    table = read_table(arguments.table)
    table_total = sum(values[3] for cell, values, number in table.values())
    parts_total = sum(sum(values[:3]) for cell, values, number in table.values())
    progress(f"Read {len(table)} instances, {milliwatts(table_total)} mW")
    if abs(table_total - parts_total) > TOLERANCE_W:
        fail(f"{arguments.table}: internal, switching and leakage add up to {milliwatts(parts_total)} mW, "
             f"the total column to {milliwatts(table_total)} mW")

    library = Library()
    for path in arguments.liberty:
        library.read(path)
    progress(f"Read {len(library.cells)} cells from {len(arguments.liberty)} Liberty files")

    progress(f"Reading {arguments.def_file}")
    design = Design(arguments.def_file, library)
    progress(f"Read {len(design.cells)} instances, {len(design.ports)} ports and {len(design.drivers)} nets")

    # Match the instances of the table and the DEF
    # A table may leave out the fill cells, because they draw no power, and
    # then those of the DEF are left out of the comparison.
    fill = {name for name, cell in design.cells.items() if not library.cells[cell]["directions"]}
    compared = set(design.cells)
    if not fill & table.keys():
        compared -= fill
        progress(f"The table lists no fill cell, so {len(fill)} fill cells of the DEF are left out")
    missing = sorted(compared - table.keys())
    if missing:
        fail(f"{len(missing)} instances of {arguments.def_file} are not in {arguments.table}, "
             f"first {missing[0]}")
    extra = sorted(table.keys() - design.cells.keys(), key=lambda name: table[name][2])
    if extra:
        fail(f"{arguments.table} line {table[extra[0]][2]}: instance {extra[0]} is not in {arguments.def_file} "
             f"({len(extra)} such instances)")
    for name in compared:
        if table[name][0] != design.cells[name]:
            fail(f"{arguments.table} line {table[name][2]}: instance {name} is {table[name][0]}, "
                 f"but {design.cells[name]} in {arguments.def_file}")

    progress("Booking instances to units")
    booking = Booking(design, library)
    progress(f"Followed the nets of {len(booking.pending)} instances without a unit prefix, "
             f"{len(booking.spares_in_use)} of them spares in use")
    if booking.sleep_gates:
        sleeping = [name for name in compared if booking.kind[name] == "flip-flops" and booking.below_sleep(name)]
        awake = [name for name in compared if booking.row[name] == ALWAYS_ON_CLOCK]
        progress(f"Sleep gate {', '.join(sorted(booking.sleep_gates))}: {len(sleeping)} flip-flops behind it, "
                 f"{len(awake)} clock tree cells outside it")
    else:
        progress(f"No sleep gate ({SLEEP_GATE}), so the clock tree has no always-on row")

    # Add up power and counts
    rows = [unit for unit, prefixes in UNITS] + [ALWAYS_ON_CLOCK, SHARED_CLOCK, SHARED_LOGIC, PORTS, OTHER]
    power = {row: dict.fromkeys(KINDS, 0.0) for row in rows}
    parts = {kind: [0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    counts = {row: [0, 0, 0] for row in rows}
    members = dict.fromkeys(rows, 0)
    for name in compared:
        row, kind = booking.row[name], booking.kind[name]
        values = table[name][1]
        power[row][kind] += values[3]
        for index, value in enumerate(values):
            parts[kind][index] += value
        members[row] += 1
        if kind == "flip-flops":
            counts[row][0] += 1
            if booking.behind_gate(name):
                counts[row][1] += 1
        elif kind == "clock gates":
            counts[row][2] += 1

    grand_total = sum(sum(power[row].values()) for row in rows)
    if abs(grand_total - table_total) > TOLERANCE_W:
        fail(f"the breakdown adds up to {milliwatts(grand_total)} mW, the table to {milliwatts(table_total)} mW")
    progress(f"Booked {len(compared)} instances, {milliwatts(grand_total)} mW")

    # Write the tables
    shown = [row for row in rows if members[row]]
    power_rows = []
    for row in shown:
        power_rows.append([row] + [milliwatts(power[row][kind]) for kind in KINDS]
                          + [milliwatts(sum(power[row].values()))])
    power_rows.append(["total"] + [milliwatts(sum(power[row][kind] for row in rows)) for kind in KINDS]
                      + [milliwatts(grand_total)])
    count_rows = [[row] + [str(count) for count in counts[row]] for row in shown if any(counts[row])]
    count_rows.append(["total"] + [str(sum(counts[row][index] for row in rows)) for index in range(3)])
    part_rows = [[kind] + [milliwatts(value) for value in parts[kind]] for kind in KINDS]
    part_rows.append(["total"] + [milliwatts(sum(parts[kind][index] for kind in KINDS)) for index in range(4)])

    if booking.sleep_gates:
        sleep = (f"A clock tree cell whose clock does not pass through the sleep gate ``{SLEEP_GATE}`` is booked "
                 f"with the always-on clock tree, and the tree above the units lies below that gate. ")
    else:
        sleep = f"The layout has no sleep gate ``{SLEEP_GATE}``, so the whole clock tree runs free. "
    lines = [arguments.title, "=" * len(arguments.title), "",
             f"The first table gives the power of each unit on the workload in mW, read from "
             f"``{arguments.table}`` for the layout ``{arguments.def_file}``. A cell without a unit prefix "
             f"is booked with the unit of its loads, or with a shared row when its loads lie in several units. "
             f"{sleep}This file is written by ``scripts/power_breakdown.py``.",
             ""]
    lines += simple_table(["Unit"] + [kind[0].upper() + kind[1:] for kind in KINDS] + ["Total"], power_rows)
    included = ", the sleep gate included" if booking.sleep_gates else ""
    lines += ["", f"The second table counts the flip-flops and clock gates of each unit, and the flip-flops "
              f"whose clock passes through a clock gate{included}. The others run on the free clock.", ""]
    lines += simple_table(["Unit", "Flip-flops", "Behind a gate", "Clock gates"], count_rows)
    lines += ["", "The third table splits the power of each kind into its components, in mW.", ""]
    lines += simple_table(["Kind", "Internal", "Switching", "Leakage", "Total"], part_rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"Wrote {arguments.output} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
