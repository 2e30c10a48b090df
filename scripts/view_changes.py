# Timing view changes between releases

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys

from pin_table import split_words, strip_braces, table

PLAIN = "plain"
REVISION_SET = re.compile(r"rev\d+(_\d+)*")
CORNER_ORDER = ("slow", "typ", "fast")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}
PIN_GROUPS = ("pin", "bus", "bundle")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
ARC_CONDITIONS = ("when", "sdf_cond", "mode")
DELAY_COMMANDS = {"set_input_delay": "input", "set_output_delay": "output"}
DELAY_FLAGS = ("-add_delay", "-network_latency_included", "-source_latency_included", "-level_sensitive")
PASSED_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_clock_gating_check", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_ideal_network", "set_sense", "set_data_check", "group_path", "current_design",
}


class ViewError(Exception):
    pass


def number_text(value, places=9):
    text = f"{round(value, places):.{places}f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def numbers(text, where):
    if not isinstance(text, str):
        raise ViewError(f"{where}: expected a string of numbers")
    words = [word for word in re.split(r"[,\s]+", text.strip()) if word]
    if not all(NUMBER.fullmatch(word) for word in words):
        raise ViewError(f"{where}: not a list of numbers: {text[:60]}")
    return [float(word) for word in words]


# Scale a unit such as 1ns, 1pF or 1uA to the prefix given
def unit_scale(text, base, target):
    found = re.fullmatch(rf"\s*(\d+\.?\d*)?\s*([fpnumk]?){base}\s*", text.lower())
    if found is None:
        raise ViewError(f"unit {text} is not read")
    return float(found.group(1) or 1) * PREFIXES[found.group(2)] / PREFIXES[target]


# Liberty reader

TOKEN = re.compile(r'(?P<blank>(?:\s|\\\r?\n)+)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)
UNREAD_TOKENS = {'"': "an unterminated string", "/": "an unterminated comment"}


class Group:
    def __init__(self, kind, names, position):
        self.kind = kind
        self.names = names
        self.position = position
        self.attributes = {}
        self.groups = []


class LibertyParser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = []
        self.index = 0
        self.open = []
        newline = False
        position = 0
        while position < len(text):
            found = TOKEN.match(text, position)
            if found is None or (found.lastgroup == "word" and found.group().startswith("/*")):
                what = UNREAD_TOKENS.get(text[position], "a stray character")
                self.fail(f"{what} at {text[position:position + 20]!r}", position)
            kind = found.lastgroup
            if kind in ("blank", "comment"):
                newline = newline or "\n" in found.group()
            else:
                value = found.group()[1:-1] if kind == "string" else found.group()
                self.tokens.append((kind, value, position, newline))
                newline = False
            position = found.end()

    def fail(self, message, position):
        line = self.text.count("\n", 0, position) + 1
        raise ViewError(f"{self.source}: line {line}: {message}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        if self.open:
            group = self.open[-1]
            line = self.text.count("\n", 0, group.position) + 1
            names = ", ".join(group.names)
            raise ViewError(f"{self.source}: the file ends inside {group.kind}({names}) opened at line {line}")
        raise ViewError(f"{self.source}: the file ends inside a statement")

    def take(self, kinds, expected):
        token = self.peek()
        if token[0] not in kinds:
            self.fail(f"expected {expected}, found {token[1]!r}", token[2])
        self.index += 1
        return token

    def is_mark(self, mark):
        token = self.peek()
        return token[0] == "mark" and token[1] == mark

    # Accept a statement without its semicolon only where a new line follows
    def end_statement(self):
        token = self.peek() if self.index < len(self.tokens) else None
        if token is not None and token[0] == "mark" and token[1] == ";":
            self.index += 1
        elif token is not None and not token[3] and not (token[0] == "mark" and token[1] == "}"):
            self.fail(f"expected ';', found {token[1]!r}", token[2])

    def arguments(self):
        values = []
        if self.is_mark(")"):
            self.index += 1
            return values
        while True:
            values.append(self.take(("word", "string"), "a value")[1])
            mark = self.take(("mark",), "',' or ')'")
            if mark[1] == ")":
                return values
            if mark[1] != ",":
                self.fail(f"expected ',' or ')', found {mark[1]!r}", mark[2])

    def statement(self, parent):
        name = self.take(("word",), "an attribute or group name")
        mark = self.take(("mark",), "':' or '('")
        if mark[1] == ":":
            parent.attributes[name[1]] = self.take(("word", "string"), "a value")[1]
            self.end_statement()
            return
        if mark[1] != "(":
            self.fail(f"expected ':' or '(', found {mark[1]!r}", mark[2])
        values = self.arguments()
        if self.index < len(self.tokens) and self.is_mark("{"):
            self.index += 1
            group = Group(name[1], values, name[2])
            self.open.append(group)
            while not self.is_mark("}"):
                self.statement(group)
            self.index += 1
            self.open.pop()
            if self.index < len(self.tokens) and self.is_mark(";"):
                self.index += 1
            parent.groups.append(group)
        else:
            parent.attributes[name[1]] = values
            self.end_statement()


def parse_liberty(text, source):
    parser = LibertyParser(text, source)
    root = Group("", [], 0)
    parser.statement(root)
    if parser.index < len(parser.tokens):
        parser.fail("text after the library group", parser.tokens[parser.index][2])
    if root.groups[:1] == [] or root.groups[0].kind != "library":
        raise ViewError(f"{source}: the file does not hold a library group")
    return root.groups[0]


# Arcs, tables and pin capacitances of a timing model

class Table:
    def __init__(self, values, sizes, axes, unit):
        self.values = values
        self.sizes = sizes
        self.axes = axes
        self.unit = unit

    def point(self, position):
        indices = []
        for size in reversed(self.sizes):
            position, index = divmod(position, size)
            indices.append(index)
        indices.reverse()
        return indices, [(points[index], unit) for (_, unit, points), index in zip(self.axes, indices)]

    # Interpolate between the two nearest index points of each axis, and
    # extrapolate from the outer two beyond the ends, as a timer does
    def value_at(self, coordinates):
        terms = [(0, 1.0)]
        for (variable, _, points), size, wanted in zip(self.axes, self.sizes, coordinates):
            if size == 1:
                weights = [(0, 1.0)]
            else:
                lower = min(max(bisect.bisect_right(points, wanted) - 1, 0), size - 2)
                span = points[lower + 1] - points[lower]
                if span <= 0:
                    raise ViewError(f"{variable} index does not increase at {number_text(points[lower])}")
                fraction = (wanted - points[lower]) / span
                weights = [(lower, 1.0 - fraction), (lower + 1, fraction)]
            terms = [(flat * size + index, weight * share) for flat, weight in terms for index, share in weights]
        return sum(self.values[flat] * weight for flat, weight in terms)


class Model:
    def __init__(self, source):
        self.source = source
        self.arcs = {}
        self.capacitances = {}
        self.pins = []


def axis_unit(variable):
    if "capacitance" in variable:
        return "capacitance"
    if "transition" in variable or variable == "time":
        return "time"
    return ""


def table_unit(name):
    if "capacitance" in name:
        return "capacitance"
    if "current" in name:
        return "current"
    return "time"


class ModelReader:
    def __init__(self, library, source):
        self.source = source
        self.model = Model(source)

        # Take the units, so that models with other units compare
        time_unit = library.attributes.get("time_unit", "1ns")
        load_unit = library.attributes.get("capacitive_load_unit")
        if not isinstance(load_unit, list) or len(load_unit) != 2:
            raise ViewError(f"{source}: the library has no capacitive_load_unit (VALUE, UNIT)")
        current_unit = library.attributes.get("current_unit")
        self.scales = {"": 1.0}
        self.labels = {"time": "ns", "capacitance": "pF", "current": "uA", "": ""}
        try:
            self.scales["time"] = unit_scale(time_unit, "s", "n")
            self.scales["capacitance"] = unit_scale("".join(load_unit), "f", "p")
            if current_unit is not None:
                self.scales["current"] = unit_scale(current_unit, "a", "u")
        except ViewError as error:
            raise ViewError(f"{source}: {error}")

        self.templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.names:
                self.templates[group.names[0]] = group
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ViewError(f"{source}: the library holds {len(cells)} cells, not one")
        self.read_pins(cells[0])

    def read_pins(self, parent):
        for group in parent.groups:
            if group.kind not in PIN_GROUPS:
                continue
            for name in group.names:
                self.read_pin(group, name)
            self.read_pins(group)

    def read_pin(self, group, name):
        model = self.model
        if name in model.pins:
            raise ViewError(f"{self.source}: pin {name} is defined twice")
        model.pins.append(name)
        scale = self.scales["capacitance"]
        for attribute in CAPACITANCES:
            if attribute in group.attributes:
                value = numbers(group.attributes[attribute], f"{self.source}: pin {name} {attribute}")
                if len(value) != 1:
                    raise ViewError(f"{self.source}: pin {name} {attribute} does not hold one value")
                model.capacitances[(name, attribute)] = value[0] * scale
        for attribute in CAPACITANCE_RANGES:
            if attribute in group.attributes:
                bounds = group.attributes[attribute]
                if isinstance(bounds, list):
                    bounds = numbers(",".join(bounds), f"{self.source}: pin {name} {attribute}")
                if len(bounds) != 2:
                    raise ViewError(f"{self.source}: pin {name} {attribute} does not hold two values")
                model.capacitances[(name, f"{attribute} low")] = bounds[0] * scale
                model.capacitances[(name, f"{attribute} high")] = bounds[1] * scale

        for timing in group.groups:
            if timing.kind != "timing":
                continue
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            condition = ", ".join(f"{attribute} {timing.attributes[attribute]}" for attribute in ARC_CONDITIONS
                                  if attribute in timing.attributes)
            key = (name, related, kind, condition, 1)
            while key in model.arcs:
                key = key[:4] + (key[4] + 1,)
            tables = {}
            self.read_tables(timing, "", tables, f"{self.source}: pin {name} from {related or 'none'} {kind}")
            model.arcs[key] = tables

    def read_tables(self, parent, prefix, tables, where):
        for group in parent.groups:
            name = f"{prefix} {group.kind}".strip()
            if "values" in group.attributes:
                unique = name
                count = 1
                while unique in tables:
                    count += 1
                    unique = f"{name} {count}"
                tables[unique] = self.read_table(group, table_unit(name.split()[0]), f"{where} {unique}")
            self.read_tables(group, name, tables, where)

    def read_table(self, group, quantity, where):
        if quantity not in self.scales:
            raise ViewError(f"{where}: the library has no {quantity}_unit for this table")
        template_name = group.names[0] if group.names else "scalar"
        template = None
        if template_name != "scalar":
            template = self.templates.get(template_name)
            if template is None:
                raise ViewError(f"{where}: no template {template_name}")

        # Take each axis from the table, or else from its template
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = group.attributes.get(f"index_{number}")
            if index is None and template is not None:
                index = template.attributes.get(f"index_{number}")
            if variable is None and index is None:
                break
            if variable is None or not isinstance(index, list) or len(index) != 1:
                raise ViewError(f"{where}: axis {number} needs a variable and one index list")
            unit = axis_unit(variable)
            points = numbers(index[0], f"{where} index_{number}")
            axes.append((variable, self.labels[unit], [point * self.scales[unit] for point in points]))

        rows = group.attributes["values"]
        if not isinstance(rows, list):
            raise ViewError(f"{where}: values is not a list of strings")
        values = [value * self.scales[quantity] for row in rows for value in numbers(row, f"{where} values")]
        sizes = [len(points) for _, _, points in axes]
        expected = 1
        for size in sizes:
            expected *= size
        expected_rows = expected // sizes[-1] if sizes else 1
        if len(values) != expected or len(rows) != expected_rows:
            shape = "x".join(str(size) for size in sizes) or "scalar"
            raise ViewError(f"{where}: {len(values)} values in {len(rows)} rows for a {shape} table")
        return Table(values, sizes, axes, self.labels[quantity])


def read_model(text, source):
    return ModelReader(parse_liberty(text, source), source).model


# Input and output delays of the integration constraints

def port_names(word, where):
    if word.startswith("["):
        inner = split_words(word[1:-1]) or [""]
        if inner[0] in ("all_inputs", "all_outputs"):
            return [f"[{inner[0]}]"]
        if inner[0] != "get_ports":
            raise ViewError(f"{where}: delays are read on ports only, not on {word}")
        return [name for argument in inner[1:] if not argument.startswith("-")
                for name in strip_braces(argument).split()]
    return strip_braces(word).split()


def clock_name(word, where):
    if word.startswith("["):
        inner = split_words(word[1:-1])
        if inner[:1] != ["get_clocks"] or len(inner) != 2:
            raise ViewError(f"{where}: the clock {word} is not read")
        word = inner[1]
    return strip_braces(word)


def read_delay(words, direction, mode, scale, where):
    clock = ""
    falling = False
    sides = []
    edges = []
    delay = None
    ports = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("-clock", "-reference_pin"):
            if position + 1 >= len(words):
                raise ViewError(f"{where}: {word} without a value")
            if word == "-clock":
                clock = clock_name(words[position + 1], where)
            position += 2
            continue
        if word in ("-max", "-min"):
            sides.append(word[1:])
        elif word in ("-rise", "-fall"):
            edges.append(word[1:])
        elif word == "-clock_fall":
            falling = True
        elif word in DELAY_FLAGS:
            pass
        elif NUMBER.fullmatch(word) and delay is None:
            delay = float(word) * scale
        elif word.startswith("-"):
            raise ViewError(f"{where}: option {word} is not read")
        else:
            ports += port_names(word, where)
        position += 1
    if delay is None or not ports:
        raise ViewError(f"{where}: a delay needs a value and ports")

    # Without -max or -min a delay holds for both, and likewise for -rise and -fall
    budgets = {}
    for side in sides or ["max", "min"]:
        for edge in edges or [""]:
            for port in ports:
                budgets[(port, direction, clock + (" falling" if falling else ""), f"{side} {edge}".strip(),
                         mode)] = delay
    return budgets


def read_budgets(text, source, mode):
    budgets = {}
    scale = 1.0
    lines = text.replace("\\\n", " ").splitlines()
    for line_number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{source}: line {line_number}"
        if ";" in line:
            raise ViewError(f"{where}: commands joined by ';' are not read")
        try:
            words = split_words(line)
        except ValueError as error:
            raise ViewError(f"{where}: {error}")
        command = words[0]
        if command == "set_units":
            if "-time" in words[:-1]:
                scale = unit_scale(words[words.index("-time") + 1], "s", "n")
        elif command in DELAY_COMMANDS:
            budgets.update(read_delay(words[1:], DELAY_COMMANDS[command], mode, scale, where))
        elif command not in PASSED_COMMANDS:
            raise ViewError(f"{where}: command {command} is not read")
    return budgets


# Views of one level, from a folder or from a commit

class Folder:
    def __init__(self, root):
        self.root = root

    def label(self, level):
        return os.path.join(self.root, level)

    def names(self, level):
        path = os.path.join(self.root, level)
        if not os.path.isdir(path):
            raise ViewError(f"no folder {path}")
        return sorted(os.listdir(path))

    def read(self, level, name):
        path = os.path.join(self.root, level, name)
        with open(path) as handle:
            return handle.read()


class Revision:
    def __init__(self, revision):
        self.revision = revision
        self.git("rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}")

    def git(self, *arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode != 0:
            raise ViewError(f"git {' '.join(arguments)} failed: {result.stderr.strip() or 'no such revision'}")
        return result.stdout

    def label(self, level):
        return f"{self.revision}:views/{level}"

    def names(self, level):
        listed = self.git("ls-tree", "--name-only", self.revision, f"views/{level}/").split()
        if not listed:
            raise ViewError(f"no folder views/{level} at {self.revision}")
        return sorted(os.path.basename(path) for path in listed)

    def read(self, level, name):
        return self.git("show", f"{self.revision}:views/{level}/{name}")


# Sort the models and constraints of a level by library set and corner
def level_views(source, level):
    views = {}
    tops = set()
    for name in source.names(level):
        parts = name.split(".")
        if parts[-1] not in ("lib", "sdc"):
            continue
        middle = parts[1:-1]
        view_set = middle.pop(0) if middle and REVISION_SET.fullmatch(middle[0]) else PLAIN
        if parts[-1] == "lib" and len(middle) == 1:
            views.setdefault((view_set, middle[0]), {"sdc": {}})["lib"] = name
        elif parts[-1] == "sdc" and len(middle) == 2:
            views.setdefault((view_set, middle[1]), {"sdc": {}})["sdc"][middle[0]] = name
        else:
            raise ViewError(f"{source.label(level)}: {name} is not named TOP[.REVISION].CORNER.lib "
                            "or TOP[.REVISION].MODE.CORNER.sdc")
        tops.add(parts[0])
    if len(tops) != 1:
        raise ViewError(f"{source.label(level)}: models and constraints of {len(tops)} tops, not one")
    for (view_set, corner), files in views.items():
        if "lib" not in files or not files["sdc"]:
            raise ViewError(f"{source.label(level)}: the {view_set} set at {corner} lacks its model or constraints")
    return views


class Reader:
    def __init__(self):
        self.models = {}

    def model(self, source, level, name):
        key = (source.label(level), name)
        if key not in self.models:
            print(f"view_changes: reading {source.label(level)}/{name}")
            self.models[key] = read_model(source.read(level, name), f"{source.label(level)}/{name}")
        return self.models[key]

    def budgets(self, source, level, modes):
        budgets = {}
        for mode, name in sorted(modes.items()):
            budgets.update(read_budgets(source.read(level, name), f"{source.label(level)}/{name}", mode))
        return budgets


# Comparison

def arc_text(key):
    pin, related, kind, condition, count = key
    text = f"``{pin}`` from ``{related}`` {kind}" if related else f"``{pin}`` {kind}"
    if condition:
        text += f", {condition}"
    return text + (f", group {count}" if count > 1 else "")


def budget_text(key):
    port, direction, clock, side, mode = key
    return f"``{port}`` {direction} {side} in {mode}" + (f" (``{clock}``)" if clock else "")


def point_text(point):
    return ", ".join(f"{number_text(value)} {unit}".strip() for value, unit in point)


def change_text(before, after, unit):
    return f"{number_text(before, 6)} to {number_text(after, 6)} {unit} ({after - before:+.6g})"


def largest(pairs):
    best = None
    for name, before, after in pairs:
        if best is None or abs(after - before) > abs(best[2] - best[1]):
            best = (name, before, after)
    return best


def close(first, second):
    return abs(first - second) <= 1e-9 * max(1.0, abs(first), abs(second))


# Pair the points of two tables by position, or by index value along an
# axis whose length has changed, and return the flat positions of each pair
def matching_points(before, after):
    pairs = [(0, 0)]
    for (_, _, old_points), (_, _, new_points) in zip(before.axes, after.axes):
        if len(old_points) == len(new_points):
            axis = [(index, index) for index in range(len(new_points))]
        else:
            axis = [(old_index, new_index) for new_index, new_point in enumerate(new_points)
                    for old_index, old_point in enumerate(old_points) if close(old_point, new_point)]
        pairs = [(old_at * len(old_points) + old_index, new_at * len(new_points) + new_index)
                 for old_at, new_at in pairs for old_index, new_index in axis]
    return pairs


def table_change(before, after, interpolate):
    if interpolate:
        changes = []
        for new_at, value in enumerate(after.values):
            coordinates = [points[index] for (_, _, points), index in zip(after.axes, after.point(new_at)[0])]
            changes.append((None, new_at, before.value_at(coordinates), value))
    else:
        changes = [(old_at, new_at, before.values[old_at], after.values[new_at])
                   for old_at, new_at in matching_points(before, after)]
    return max(changes, key=lambda change: abs(change[3] - change[2]), default=None)


def compare_models(old, new, interpolate=False):
    unmatched = []
    for key in old.arcs:
        if key not in new.arcs:
            unmatched.append(("arc", "old only", arc_text(key)))
    for key in new.arcs:
        if key not in old.arcs:
            unmatched.append(("arc", "new only", arc_text(key)))

    # Compare each table at every pair of points
    candidates = []
    resized = 0
    for key, tables in new.arcs.items():
        if key not in old.arcs:
            continue
        before_tables = old.arcs[key]
        for name in before_tables:
            if name not in tables:
                unmatched.append(("table", "old only", f"{arc_text(key)}, {name}"))
        for name, after in tables.items():
            before = before_tables.get(name)
            if before is None:
                unmatched.append(("table", "new only", f"{arc_text(key)}, {name}"))
                continue
            variables = [[variable for variable, _, _ in table.axes] for table in (before, after)]
            if variables[0] != variables[1]:
                unmatched.append(("table axes", "both", f"{arc_text(key)}, {name}, {' '.join(variables[0])} "
                                                        f"to {' '.join(variables[1])}"))
                continue
            resized += before.sizes != after.sizes
            try:
                change = table_change(before, after, interpolate)
            except ViewError as error:
                raise ViewError(f"{old.source}: {arc_text(key)}, {name}: {error}")
            if change is None:
                sizes = ["x".join(map(str, table.sizes)) or "scalar" for table in (before, after)]
                unmatched.append(("resized table", "both",
                                  f"{arc_text(key)}, {name}, {sizes[0]} to {sizes[1]}, no common index point"))
                continue
            old_at, new_at, old_value, new_value = change
            candidates.append(((key, name, old_at, new_at, before, after), old_value, new_value))
    arc = largest(candidates)

    for pin in old.pins:
        if pin not in new.pins:
            unmatched.append(("pin", "old only", f"``{pin}``"))
    for pin in new.pins:
        if pin not in old.pins:
            unmatched.append(("pin", "new only", f"``{pin}``"))
    capacitance = largest((key, old.capacitances[key], value) for key, value in new.capacitances.items()
                          if key in old.capacitances)
    return arc, capacitance, unmatched, resized


def compare_budgets(old, new):
    unmatched = [("budget", "old only", budget_text(key)) for key in old if key not in new]
    unmatched += [("budget", "new only", budget_text(key)) for key in new if key not in old]
    return largest((key, old[key], value) for key, value in new.items() if key in old), unmatched


def arc_cells(arc):
    if arc is None:
        return ["none compared", "", ""]
    (key, name, old_at, new_at, before, after), old_value, new_value = arc
    if old_value == new_value:
        return ["no change", "", ""]
    indices, point = after.point(new_at)
    where = name
    if point:
        where += f" [{','.join(map(str, indices))}] at {point_text(point)}"
        old_point = before.point(old_at)[1] if old_at is not None else point
        if old_point != point:
            where += f" (was {point_text(old_point)})"
    return [arc_text(key), where, change_text(old_value, new_value, after.unit)]


def value_cells(found, name_text, unit):
    if found is None:
        return ["none compared", ""]
    key, old_value, new_value = found
    if old_value == new_value:
        return ["no change", ""]
    return [name_text(key), change_text(old_value, new_value, unit)]


def count_text(unmatched):
    if not unmatched:
        return "none"
    kinds = {}
    for kind, _, _ in unmatched:
        kinds[kind] = kinds.get(kind, 0) + 1
    return ", ".join(f"{count} {kind}" + ("s" if count > 1 and not kind.endswith("s") else "")
                     for kind, count in kinds.items())


def corner_key(corner):
    return (CORNER_ORDER.index(corner), corner) if corner in CORNER_ORDER else (len(CORNER_ORDER), corner)


# Name the old set that a new set is compared with: the one given, or else
# the set of the same name, or else the plain set
def old_set_of(view_set, corner, old_views, pairing):
    if pairing:
        if view_set not in pairing:
            raise ViewError(f"no old set is given for the new {view_set} set")
        return pairing[view_set]
    return view_set if (view_set, corner) in old_views else PLAIN


def compare_level(reader, old_source, old_level, new_source, new_level, interpolate, pairing=None):
    old_views = level_views(old_source, old_level)
    new_views = level_views(new_source, new_level)
    for view_set, corner in old_views:
        if (view_set, corner) not in new_views and not pairing:
            raise ViewError(f"{new_source.label(new_level)}: no {view_set} set at {corner}, "
                            f"which {old_source.label(old_level)} has")
    rows = []
    listed = []
    order = sorted(new_views, key=lambda item: (item[0] != PLAIN, item[0], corner_key(item[1])))
    for view_set, corner in order:
        files = new_views[(view_set, corner)]
        old_set = old_set_of(view_set, corner, old_views, pairing)
        if (old_set, corner) not in old_views:
            raise ViewError(f"{old_source.label(old_level)}: no {old_set} set at {corner} "
                            f"to compare the {view_set} set of {new_source.label(new_level)} with")
        old_files = old_views[(old_set, corner)]
        if sorted(old_files["sdc"]) != sorted(files["sdc"]):
            raise ViewError(f"modes {' '.join(sorted(old_files['sdc']))} in {old_source.label(old_level)} "
                            f"but {' '.join(sorted(files['sdc']))} in {new_source.label(new_level)} "
                            f"for the {view_set} set at {corner}")

        old_model = reader.model(old_source, old_level, old_files["lib"])
        new_model = reader.model(new_source, new_level, files["lib"])
        arc, capacitance, unmatched, resized = compare_models(old_model, new_model, interpolate)
        budget, budget_unmatched = compare_budgets(reader.budgets(old_source, old_level, old_files["sdc"]),
                                                   reader.budgets(new_source, new_level, files["sdc"]))
        unmatched += budget_unmatched

        against = f"{old_source.label(old_level)} {old_set}"
        row = [new_level, view_set, corner, against]
        row += arc_cells(arc)
        row += value_cells(budget, budget_text, "ns")
        row += value_cells(capacitance, lambda key: f"``{key[0]}`` {key[1]}", "pF")
        row += [str(resized), count_text(unmatched)]
        rows.append(row)
        listed += [[new_level, view_set, corner, kind, found, text] for kind, found, text in unmatched]
        print(f"view_changes: {new_level} {view_set} {corner} against {against}: "
              f"{len(new_model.arcs)} arcs, largest change {row[6] or row[4]}, "
              f"budget {row[8] or row[7]}, resized tables {resized}, unmatched {len(unmatched)}")
    return rows, listed


ARC_RULES = {
    False: "The arc change is the largest change of any timing table value at the same index. Where the index "
           "point has moved, the old one is given in parentheses. A table whose size has changed is compared at "
           "the index points that both views share.",
    True: "The arc change is the largest change of any timing table value, where the old table is interpolated "
          "at the new table's index point, and extrapolated from its outer two points beyond its ends.",
}


def pairing_text(pairing):
    if not pairing:
        return "A revision set is compared with the plain set where the old views have no such set."
    pairs = [f"the new {new} set with the old {old} set" for new, old in pairing.items()]
    return "The sets are paired as follows: " + ", ".join(pairs[:-1]) + (" and " if len(pairs) > 1 else "") \
        + pairs[-1] + "."


def write_report(path, rows, listed, command, interpolate, pairing=None):
    header = ["Level", "Set", "Corner", "Against", "Arc", "Table and index", "Arc change",
              "Budget", "Budget change", "Pin capacitance", "Capacitance change",
              "Resized tables", "Unmatched"]
    lines = [f".. Generated by {command}. Do not edit by hand.", "",
             "Largest changes", "---------------", "",
             "Each row compares the timing model and the integration constraints of one level, library set "
             "and corner with the old views and set named under Against. " + pairing_text(pairing) + " The "
             "budget change is the largest change of any input or output delay over the modes of the corner. "
             "Times are in ns and capacitances in pF.", "",
             ARC_RULES[interpolate], ""]
    lines += table(header, rows) + [""]
    lines += ["Unmatched entries", "-----------------", ""]
    if listed:
        lines += ["The arcs, tables, budgets and pins below are present in one of the two views only, or are "
                  "tables whose axes have changed or that were resized without a common index point. They are "
                  "left out of the largest changes above.", ""]
        lines += table(["Level", "Set", "Corner", "Kind", "Found in", "Entry"], listed)
    else:
        lines.append("Every arc, table, budget and pin is present in both views and compared.")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Self-test on a small library and constraints

SAMPLE_LIBRARY = r"""library (sample) {
  time_unit : "1ns";
  capacitive_load_unit (1, pF);
  /* Both tables use the templates below */
  lu_table_template (delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.001, 0.01, 0.1");
  }
  lu_table_template (check_2) {
    variable_1 : related_pin_transition;
    index_1 ("0.01, 0.1");
  }
  cell (sample) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    bus (data) {
      bus_type : data;
      pin ("data[0]") {
        direction : input;
        capacitance : 0.003;
        rise_capacitance_range (0.0028, 0.0031);
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (check_2) {
            values ("0.21, 0.25");
          }
        }
      }
    }
    pin (ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_2x3) {
          values ("0.50, 0.52, 0.61", \
                  "0.55, 0.57, 0.66");
        }
        rise_transition (delay_2x3) {
          values ("0.02, 0.04, 0.20", \
                  "0.03, 0.05, 0.21");
        }
      }
    }
  }
}
"""

SAMPLE_CONSTRAINTS = """create_clock -name clk -period 10 [get_ports clk]
set_input_delay -clock clk -max 4.0 [get_ports {data[0] data[1]}]
set_input_delay -clock clk -min 1.0 [get_ports {data[0] data[1]}]
set_output_delay -clock [get_clocks clk] 2.5 [get_ports ready]
"""


def expect(condition, text):
    if not condition:
        raise ViewError(f"self-test: {text}")
    print(f"view_changes: self-test: {text}")


def rejected(text, source):
    try:
        read_model(text, source)
    except ViewError as error:
        return str(error)
    return None


def self_test():
    model = read_model(SAMPLE_LIBRARY, "sample.lib")
    expect(len(model.arcs) == 2 and len(model.capacitances) == 4, "the sample reads as 2 arcs and 4 capacitances")

    # Cut the library at several places and inside a table
    cuts = {
        "at the half": len(SAMPLE_LIBRARY) // 2,
        "before the last brace": SAMPLE_LIBRARY.rindex("}"),
        "inside a values string": SAMPLE_LIBRARY.index("0.57"),
        "inside a comment": SAMPLE_LIBRARY.index("Both tables"),
    }
    for place, cut in cuts.items():
        error = rejected(SAMPLE_LIBRARY[:cut], "truncated.lib")
        expect(error is not None, f"a library cut {place} is rejected ({error})")
    error = rejected(SAMPLE_LIBRARY.replace('"0.55, 0.57, 0.66"', '"0.55, 0.57"'), "short.lib")
    expect(error is not None, f"a table with a value missing is rejected ({error})")

    # Plant one changed value and find it
    planted = read_model(SAMPLE_LIBRARY.replace("0.55, 0.57, 0.66", "0.55, 0.63, 0.66"), "planted.lib")
    arc, capacitance, unmatched, _ = compare_models(model, planted)
    cells = arc_cells(arc)
    expect(cells[0] == "``ready`` from ``clk`` rising_edge", f"the planted change is found on {cells[0]}")
    expect(cells[1] == "cell_rise [1,1] at 0.1 ns, 0.01 pF", f"and named at {cells[1]}")
    expect(cells[2] == "0.57 to 0.63 ns (+0.06)", f"with its values {cells[2]}")
    expect(capacitance[1] == capacitance[2] and not unmatched, "nothing else changes")
    expect(arc_cells(compare_models(model, planted, interpolate=True)[0]) == cells,
           "the interpolated comparison finds the same change")

    # Add an index point to a table, and find a change at a point that both share
    resized = SAMPLE_LIBRARY.replace('"0.50, 0.52, 0.61", \\\n                  "0.55, 0.57, 0.66"',
                                     '"0.50, 0.52, 0.55, 0.61", "0.55, 0.60, 0.62, 0.66"')
    resized = resized.replace("cell_rise (delay_2x3) {",
                              'cell_rise (delay_2x3) {\n index_2 ("0.001, 0.01, 0.05, 0.1");')
    arc, _, unmatched, count = compare_models(model, read_model(resized, "resized.lib"))
    cells = arc_cells(arc)
    expected = ["cell_rise [1,1] at 0.1 ns, 0.01 pF", "0.57 to 0.6 ns (+0.03)"]
    expect(count == 1 and not unmatched and cells[1:] == expected,
           f"a resized table is compared at its common points ({cells[1]}, {cells[2]})")

    # Move an index point, which only the interpolated comparison sees
    moved = SAMPLE_LIBRARY.replace("cell_rise (delay_2x3) {",
                                   'cell_rise (delay_2x3) {\n index_2 ("0.001, 0.02, 0.1");')
    moved_model = read_model(moved, "moved.lib")
    by_index = arc_cells(compare_models(model, moved_model)[0])
    interpolated = compare_models(model, moved_model, interpolate=True)[0]
    cells = arc_cells(interpolated)
    expect(by_index[0] == "no change" and cells[1].startswith("cell_rise [") and cells[1].endswith(", 0.02 pF")
           and abs(abs(interpolated[2] - interpolated[1]) - 0.01) < 1e-9,
           f"a moved index point is interpolated ({cells[1]}, {cells[2]})")

    # Drop an arc and a pin on the new side
    start = SAMPLE_LIBRARY.index('      pin ("data[0]")')
    end = SAMPLE_LIBRARY.index("    pin (ready)")
    dropped = read_model(SAMPLE_LIBRARY[:start] + "    }\n" + SAMPLE_LIBRARY[end:], "dropped.lib")
    unmatched = compare_models(model, dropped)[2]
    expect(("arc", "old only", "``data[0]`` from ``clk`` setup_rising") in unmatched
           and ("pin", "old only", "``data[0]``") in unmatched, "an arc and a pin of the old side only are listed")

    # Plant a budget change, and reject a command that is not read
    old = read_budgets(SAMPLE_CONSTRAINTS, "sample.sdc", "func")
    expect(len(old) == 6, "the sample constraints read as 6 budgets")
    new = read_budgets(SAMPLE_CONSTRAINTS.replace("-min 1.0", "-min 1.25"), "planted.sdc", "func")
    budget, unmatched = compare_budgets(old, new)
    name = budget_text(budget[0])
    expect(name == "``data[0]`` input min in func (``clk``)" and budget[1:] == (1.0, 1.25) and not unmatched,
           f"the planted budget change is found on {name}")
    try:
        read_budgets(SAMPLE_CONSTRAINTS + "set_io_budget 3 [get_ports ready]\n", "unknown.sdc", "func")
        error = None
    except ViewError as caught:
        error = str(caught)
    expect(error is not None, f"an unknown command is rejected ({error})")
    print("view_changes: self-test passed")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Tabulate the largest changes of the block's timing models "
                                                 "and integration constraints between two sets of views")
    old = parser.add_mutually_exclusive_group()
    old.add_argument("--old", metavar="FOLDER", help="folder of the old levels, such as views")
    old.add_argument("--old-rev", metavar="REVISION", help="commit whose views/LEVEL folders are the old levels")
    parser.add_argument("--new", metavar="FOLDER", help="folder of the new levels, such as views")
    parser.add_argument("--levels", nargs="+", metavar="LEVEL",
                        help="levels to compare, or OLD:NEW to compare two levels of other names")
    parser.add_argument("--output", help="RST file to write")
    parser.add_argument("--against", nargs="+", metavar="NEW=OLD",
                        help="compare each new set with the old set given, plain for the set without a revision, "
                             "and leave out the old sets not named")
    parser.add_argument("--interpolate", action="store_true",
                        help="compare each new table value with the old table interpolated at its index point")
    parser.add_argument("--self-test", action="store_true", help="check the readers and the comparison, then stop")
    arguments = parser.parse_args()
    if not arguments.self_test:
        if not (arguments.old or arguments.old_rev) or not arguments.new or not arguments.levels \
                or not arguments.output:
            parser.error("give --old or --old-rev, --new, --levels and --output")
        for level in arguments.levels:
            if not re.fullmatch(r"[\w.-]+(:[\w.-]+)?", level):
                parser.error(f"level {level} is not LEVEL or OLD:NEW")
    pairs = [pair.split("=") for pair in arguments.against or []]
    if any(len(pair) != 2 or not all(pair) for pair in pairs):
        parser.error("give each --against pair as NEW=OLD")
    arguments.against = dict(pairs)
    return arguments


def main():
    arguments = parse_arguments()
    try:
        if arguments.self_test:
            self_test()
            return
        old_source = Revision(arguments.old_rev) if arguments.old_rev else Folder(arguments.old)
        new_source = Folder(arguments.new)
        reader = Reader()
        rows = []
        listed = []
        for level in arguments.levels:
            old_level, _, new_level = level.rpartition(":")
            level_rows, level_listed = compare_level(reader, old_source, old_level or new_level,
                                                     new_source, new_level, arguments.interpolate, arguments.against)
            rows += level_rows
            listed += level_listed
    except (ViewError, OSError) as error:
        sys.exit(f"view_changes: error: {error}")
    command = shlex.join(["python3", sys.argv[0], *sys.argv[1:]])
    write_report(arguments.output, rows, listed, command, arguments.interpolate, arguments.against)
    print(f"view_changes: wrote {arguments.output} with {len(rows)} rows and {len(listed)} unmatched entries")


if __name__ == "__main__":
    main()
