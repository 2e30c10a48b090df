#!/usr/bin/env python3
"""Abstract check of the block's LEF against its routed DEF."""

import argparse
import math
import re
import sys

OUTLINE_LAYER = "OVERLAP"
CHIP_LAYERS = ("TopMetal2", "TopVia2")
SUPPLY_USES = ("POWER", "GROUND")
TOUCH_TOLERANCE = 0.005
PIN_CLEARANCE = 0.2
# Compare coordinates to half a database unit of the DEF, where both files
# come from the same database
TOLERANCE = 0.0005
# Count an overlap in um2 only above this, so that shapes that merely abut do not overlap
MIN_AREA = 1e-6

DEF_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
LEF_BLOCKS = {"SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"}
LEF_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID",
    "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK",
}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "EEQ", "LEQ", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK", "SOURCE", "POWER"}
PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')


class ParseError(Exception):
    pass


class Shape:
    def __init__(self, layer, points, line):
        self.layer = layer
        self.points = points
        self.line = line
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.box = (min(xs), min(ys), max(xs), max(ys))

    def is_rect(self):
        return len(self.points) == 4 and abs(area(self.points)) >= box_area(self.box) - MIN_AREA

    def text(self):
        if self.is_rect():
            return "(" + " ".join(number(value) for value in self.box) + ")"
        return "polygon (" + " ".join(f"{number(x)} {number(y)}" for x, y in self.points) + ")"


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.gate_areas = []
        self.diff_areas = []

    def is_supply(self):
        return self.use in SUPPLY_USES


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def moved(shape, dx, dy):
    return Shape(shape.layer, [(x + dx, y + dy) for x, y in shape.points], shape.line)


def plain_name(name):
    return name.replace("\\", "")


# Geometry on lists of (x, y) points in um

def rect_points(x0, y0, x1, y1):
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return total / 2


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(points, box):
    """Return the part of a polygon inside a box (Sutherland-Hodgman)."""
    x0, y0, x1, y1 = box
    edges = [
        (lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
        (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
    ]
    for inside, cross in edges:
        result = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point):
                if not inside(previous):
                    result.append(cross(previous, point))
                result.append(point)
            elif inside(previous):
                result.append(cross(previous, point))
        points = result
        if not points:
            break
    return points


def overlap(points, box):
    """Return the area that a polygon shares with a box."""
    if points_box_gap(points, box) > 0:
        return 0.0
    return abs(area(clip(points, box)))


def points_box_gap(points, box):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    dx = max(0.0, box[0] - max(xs), min(xs) - box[2])
    dy = max(0.0, box[1] - max(ys), min(ys) - box[3])
    return math.hypot(dx, dy)


def point_segment_distance(point, start, end):
    (px, py), (ax, ay), (bx, by) = point, start, end
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
    return math.hypot(px - ax - t * dx, py - ay - t * dy)


def segments_cross(a, b, c, d):
    def side(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 0) - (value < 0)
    return side(a, b, c) * side(a, b, d) < 0 and side(c, d, a) * side(c, d, b) < 0


def distance(shape, box):
    """Return the distance from a shape to a box, 0 where they meet."""
    if shape.is_rect():
        return points_box_gap(shape.points, box)
    if overlap(shape.points, box) > MIN_AREA:
        return 0.0
    corners = rect_points(*box)
    sides = list(zip(corners, corners[1:] + corners[:1]))
    best = math.inf
    for a, b in zip(shape.points, shape.points[1:] + shape.points[:1]):
        for c, d in sides:
            if segments_cross(a, b, c, d):
                return 0.0
            best = min(best, point_segment_distance(a, c, d), point_segment_distance(b, c, d),
                       point_segment_distance(c, a, b), point_segment_distance(d, a, b))
    return best


def normal_polygon(points):
    """Return a polygon counter-clockwise from its lowest-left point, without repeated or straight-through points."""
    clean = []
    for point in points:
        if not clean or math.dist(point, clean[-1]) > TOLERANCE:
            clean.append(point)
    if len(clean) > 1 and math.dist(clean[0], clean[-1]) <= TOLERANCE:
        clean.pop()
    changed = True
    while changed and len(clean) > 2:
        changed = False
        for index in range(len(clean)):
            a, b, c = clean[index - 1], clean[index], clean[(index + 1) % len(clean)]
            if abs((b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])) <= TOLERANCE * TOLERANCE:
                del clean[index]
                changed = True
                break
    if area(clean) < 0:
        clean.reverse()
    start = min(range(len(clean)),
                key=lambda index: (round(clean[index][0] / TOLERANCE), round(clean[index][1] / TOLERANCE)))
    return clean[start:] + clean[:start]


def same_polygon(first, second):
    first, second = normal_polygon(first), normal_polygon(second)
    return len(first) == len(second) and all(math.dist(p, q) <= TOLERANCE for p, q in zip(first, second))


def rectilinear_rects(points):
    """Return the polygon as rectangles, slab by slab, or None if an edge is not horizontal or vertical."""
    edges = list(zip(points, points[1:] + points[:1]))
    if any(abs(a[0] - b[0]) > TOLERANCE and abs(a[1] - b[1]) > TOLERANCE for a, b in edges):
        return None
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if abs(a[0] - b[0]) <= TOLERANCE]
    levels = sorted({y for _, y in points})
    rects = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, bottom, right, top))
    return rects


def notch_of(die_points, bounds):
    """Return the bounding box minus the die as one rectangle at the north-east, or a reason why not."""
    rects = rectilinear_rects(die_points)
    if rects is None:
        return None, "the die area has an edge that is neither horizontal nor vertical"
    x0, _, x1, _ = bounds
    missing = []
    for bottom, top in sorted({(r[1], r[3]) for r in rects}):
        inside = sorted((r[0], r[2]) for r in rects if (r[1], r[3]) == (bottom, top))
        edge = x0
        for left, right in inside + [(x1, x1)]:
            if left - edge > TOLERANCE:
                missing.append((edge, bottom, left, top))
            edge = max(edge, right)
    merged = []
    for rect in sorted(missing, key=lambda r: (r[0], r[2], r[1])):
        if merged and abs(merged[-1][0] - rect[0]) <= TOLERANCE and abs(merged[-1][2] - rect[2]) <= TOLERANCE \
                and abs(merged[-1][3] - rect[1]) <= TOLERANCE:
            merged[-1] = (merged[-1][0], merged[-1][1], merged[-1][2], rect[3])
        else:
            merged.append(rect)
    if len(merged) != 1:
        return None, f"the bounding box minus the die area is {len(merged)} rectangles, not one notch"
    notch = merged[0]
    if abs(notch[2] - bounds[2]) > TOLERANCE or abs(notch[3] - bounds[3]) > TOLERANCE:
        return None, "the one rectangle outside the die area is not at the north-east corner"
    return notch, ""


def touches(shape, die_edges):
    """Tell whether an edge of a shape lies on an edge of the die."""
    for a, b in zip(shape.points, shape.points[1:] + shape.points[:1]):
        for c, d in die_edges:
            if abs(a[1] - b[1]) <= TOLERANCE and abs(c[1] - d[1]) <= TOLERANCE and abs(a[1] - c[1]) <= TOUCH_TOLERANCE:
                low, high = sorted((c[0], d[0]))
                if min(a[0], b[0]) >= low - TOUCH_TOLERANCE and max(a[0], b[0]) <= high + TOUCH_TOLERANCE:
                    return True
            if abs(a[0] - b[0]) <= TOLERANCE and abs(c[0] - d[0]) <= TOLERANCE and abs(a[0] - c[0]) <= TOUCH_TOLERANCE:
                low, high = sorted((c[1], d[1]))
                if min(a[1], b[1]) >= low - TOUCH_TOLERANCE and max(a[1], b[1]) <= high + TOUCH_TOLERANCE:
                    return True
    return False


def inside_die(shape, die_rects):
    """Tell whether a shape lies inside the die, given as disjoint rectangles."""
    inside = sum(abs(area(clip(shape.points, rect))) for rect in die_rects)
    return inside >= abs(area(shape.points)) - MIN_AREA


# Read the LEF

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path) as stream:
                for line_number, text in enumerate(stream, 1):
                    for token in TOKEN.findall(text):
                        if not token.startswith("#"):
                            self.items.append((token, line_number))
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: cannot be read ({error})")
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        if self.position >= len(self.items):
            return self.items[-1][1] if self.items else 0
        return self.items[self.position][1]

    def next(self):
        if self.position >= len(self.items):
            raise ParseError(f"{self.path}: ends early")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self):
        """Return the tokens up to the next semicolon."""
        line = self.line()
        words = []
        while True:
            token = self.next()
            if token == ";" and not words:
                self.fail("empty statement", line)
            if token == ";":
                return words
            words.append(token)
            if len(words) > 100000:
                raise ParseError(f"{self.path}: line {line}: statement without an end")

    def at_end(self, kind, name):
        """Tell whether a block ends here, and step over its END line if so."""
        if self.peek() != "END":
            return False
        line = self.line()
        self.next()
        if self.next() != name:
            self.fail(f"END of {kind} {name} expected", line)
        return True

    def skip_block(self, *end):
        """Skip to the END line of a block."""
        line = self.line()
        while self.position < len(self.items):
            if self.items[self.position][0] == "END" and \
                    [item[0] for item in self.items[self.position + 1:self.position + 1 + len(end)]] == list(end):
                self.position += 1 + len(end)
                return
            self.position += 1
        raise ParseError(f"{self.path}: line {line}: no END {' '.join(end)}")

    def fail(self, text, line=None):
        raise ParseError(f"{self.path}: line {line or self.line()}: {text}")


def values(tokens, words, count=None):
    try:
        numbers = [float(word) for word in words]
    except ValueError:
        tokens.fail(f"expected numbers, found {' '.join(words)}")
    if count is not None and len(numbers) != count:
        tokens.fail(f"expected {count} numbers, found {len(numbers)}")
    return numbers


def read_geometry(tokens, shapes, allow_class):
    """Read RECT and POLYGON statements up to END into shapes."""
    layer = None
    while True:
        line = tokens.line()
        keyword = tokens.peek()
        if keyword == "END":
            tokens.next()
            return
        words = tokens.statement()
        keyword = words[0]
        if keyword == "LAYER":
            if len(words) < 2:
                tokens.fail("LAYER without a name", line)
            layer = words[1]
        elif keyword == "WIDTH" or (keyword == "CLASS" and allow_class):
            continue
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{keyword} before any LAYER", line)
            rest = words[1:]
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if rest and rest[0] == "ITERATE":
                tokens.fail(f"{keyword} ITERATE is not read by this check", line)
            if keyword == "RECT":
                x0, y0, x1, y1 = values(tokens, rest, 4)
                points = rect_points(x0, y0, x1, y1)
            else:
                numbers = values(tokens, rest)
                if len(numbers) < 6 or len(numbers) % 2:
                    tokens.fail("POLYGON needs three points or more", line)
                points = list(zip(numbers[0::2], numbers[1::2]))
            shapes.append(Shape(layer, points, line))
        else:
            tokens.fail(f"{keyword} is not read by this check", line)


def read_pin(tokens, name):
    pin = Pin(plain_name(name), tokens.line())
    while True:
        line = tokens.line()
        if tokens.at_end("pin", name):
            return pin
        keyword = tokens.peek()
        if keyword == "PORT":
            tokens.next()
            read_geometry(tokens, pin.shapes, allow_class=True)
            continue
        words = tokens.statement()
        keyword = words[0]
        if keyword == "DIRECTION" and len(words) >= 2:
            pin.direction = words[1]
        elif keyword == "USE" and len(words) >= 2:
            pin.use = words[1]
        elif keyword == "ANTENNAGATEAREA":
            pin.gate_areas.append(values(tokens, words[1:2], 1)[0])
        elif keyword == "ANTENNADIFFAREA":
            pin.diff_areas.append(values(tokens, words[1:2], 1)[0])
        elif keyword.startswith("ANTENNA") or keyword in PIN_STATEMENTS:
            continue
        else:
            tokens.fail(f"{keyword} in pin {name} is not read by this check", line)


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    while True:
        line = tokens.line()
        if tokens.at_end("macro", name):
            break
        keyword = tokens.peek()
        if keyword == "PIN":
            tokens.next()
            pin_name = tokens.next()
            pin = read_pin(tokens, pin_name)
            if pin.name in macro["pins"]:
                tokens.fail(f"pin {pin.name} given twice", line)
            macro["pins"][pin.name] = pin
            continue
        if keyword == "OBS":
            tokens.next()
            read_geometry(tokens, macro["obstructions"], allow_class=False)
            continue
        if keyword == "DENSITY":
            tokens.next()
            tokens.skip_block()
            continue
        words = tokens.statement()
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail("SIZE must read SIZE width BY height", line)
            macro["size"] = tuple(values(tokens, [words[1], words[3]], 2))
        elif keyword == "ORIGIN":
            macro["origin"] = tuple(values(tokens, words[1:], 2))
        elif keyword not in MACRO_STATEMENTS:
            tokens.fail(f"{keyword} in macro {name} is not read by this check", line)

    # Move every shape by the origin, into the frame of the placed macro
    dx, dy = macro["origin"]
    if dx or dy:
        macro["obstructions"] = [moved(shape, dx, dy) for shape in macro["obstructions"]]
        for pin in macro["pins"].values():
            pin.shapes = [moved(shape, dx, dy) for shape in pin.shapes]
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while tokens.peek() is not None:
        line = tokens.line()
        keyword = tokens.next()
        if keyword == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif keyword == "UNITS":
            tokens.skip_block("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            tokens.skip_block("PROPERTYDEFINITIONS")
        elif keyword == "SPACING":
            tokens.skip_block("SPACING")
        elif keyword in LEF_BLOCKS:
            tokens.skip_block(tokens.next())
        elif keyword in LEF_STATEMENTS:
            tokens.position -= 1
            tokens.statement()
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            break
        else:
            tokens.fail(f"{keyword} is not read by this check", line)
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros


# Read the DEF up to its pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_points(words, path, line):
    """Return the points of ( x y ) groups, where * repeats the last value."""
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            break
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{path}: line {line}: point not closed")
        x, y = words[index + 1], words[index + 2]
        try:
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
        except (ValueError, IndexError):
            raise ParseError(f"{path}: line {line}: point ( {words[index + 1]} {words[index + 2]} ) is not read")
        points.append((x, y))
        index += 4
    return points, words[index:]


def read_def_pin(words, path, line, dbu):
    """Return a DEF pin from the words of its statement, with shapes in um."""
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{path}: line {line}: pin statement must begin with '- name'")
    pin = Pin(plain_name(words[1]), line)
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ParseError(f"{path}: line {line}: '{word}' outside a + group of pin {pin.name}")
        else:
            groups[-1].append(word)
    ports = []
    for group in groups:
        if not group:
            raise ParseError(f"{path}: line {line}: empty + group in pin {pin.name}")
        key, rest = group[0], group[1:]
        if key == "PORT" or (not ports and key in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER")):
            ports.append({"shapes": [], "place": None})
        if key == "DIRECTION":
            pin.direction = rest[0] if rest else ""
        elif key == "USE":
            pin.use = rest[0] if rest else ""
        elif key in ("LAYER", "POLYGON"):
            if not rest:
                raise ParseError(f"{path}: line {line}: {key} without a layer in pin {pin.name}")
            layer, rest = rest[0], rest[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points, left = def_points(rest, path, line)
            if left or (key == "LAYER" and len(points) != 2) or (key == "POLYGON" and len(points) < 3):
                raise ParseError(f"{path}: line {line}: {key} of pin {pin.name} is not read")
            if key == "LAYER":
                points = rect_points(points[0][0], points[0][1], points[1][0], points[1][1])
            ports[-1]["shapes"].append((layer, points))
        elif key in ("FIXED", "PLACED", "COVER"):
            points, left = def_points(rest, path, line)
            if len(points) != 1 or len(left) != 1 or left[0] not in ORIENTATIONS:
                raise ParseError(f"{path}: line {line}: {key} of pin {pin.name} is not read")
            ports[-1]["place"] = (points[0], left[0])
        elif key in ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PORT") \
                or key.startswith("ANTENNA"):
            continue
        else:
            raise ParseError(f"{path}: line {line}: + {key} in pin {pin.name} is not read by this check")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError(f"{path}: line {line}: pin {pin.name} has shapes but no place")
        if port["place"] is None:
            continue
        (px, py), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            pin.shapes.append(Shape(layer, [((x + px) / dbu, (y + py) / dbu) for x, y in moved], line))
    return pin


def read_def(path):
    result = {"dbu": None, "die": None, "pins": {}, "declared": None, "design": None}
    section = None
    statement = []
    start = 0
    pins_done = False
    try:
        stream = open(path)
    except OSError as error:
        raise ParseError(f"{path}: cannot be read ({error})")
    with stream:
        for line_number, text in enumerate(stream, 1):
            words = [word for word in TOKEN.findall(text) if not word.startswith("#")]
            if not words:
                continue
            if section is None and not statement and words[0] in DEF_SECTIONS:
                section = words[0]
                if section == "PINS":
                    result["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if section is not None and words[:2] == ["END", section]:
                if statement:
                    raise ParseError(f"{path}: line {start}: statement not closed before END {section}")
                if section == "PINS":
                    pins_done = True
                section = None
                if pins_done and result["die"] is not None:
                    break
                continue
            if section is not None and section != "PINS":
                continue
            if words[:2] == ["END", "DESIGN"]:
                break
            for word in words:
                if not statement:
                    start = line_number
                if word != ";":
                    statement.append(word)
                    continue
                if section == "PINS":
                    if result["dbu"] is None:
                        raise ParseError(f"{path}: PINS before UNITS")
                    pin = read_def_pin(statement, path, start, result["dbu"])
                    if pin.name in result["pins"]:
                        raise ParseError(f"{path}: line {start}: pin {pin.name} given twice")
                    result["pins"][pin.name] = pin
                elif statement[0] == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4:
                        raise ParseError(f"{path}: line {start}: UNITS is not read")
                    result["dbu"] = float(statement[3])
                elif statement[0] == "DESIGN" and len(statement) > 1:
                    result["design"] = statement[1]
                elif statement[0] == "DIEAREA":
                    points, left = def_points(statement[1:], path, start)
                    if left or len(points) < 2 or len(points) == 3 or result["dbu"] is None:
                        raise ParseError(f"{path}: line {start}: DIEAREA is not read")
                    if len(points) == 2:
                        points = rect_points(points[0][0], points[0][1], points[1][0], points[1][1])
                    result["die"] = [(x / result["dbu"], y / result["dbu"]) for x, y in points]
                statement = []
    if statement:
        raise ParseError(f"{path}: line {start}: statement not closed")
    if result["die"] is None:
        raise ParseError(f"{path}: no DIEAREA")
    if not pins_done:
        raise ParseError(f"{path}: PINS section not closed" if section == "PINS" else f"{path}: no PINS section")
    if result["declared"] != len(result["pins"]):
        raise ParseError(f"{path}: PINS declares {result['declared']} pins, {len(result['pins'])} were read")
    return result


# Hold the abstract to the DEF

class Faults:
    def __init__(self):
        self.lines = []
        self.rules = {}

    def add(self, rule, item, detail):
        self.lines.append(f"FAIL {rule} {item}: {detail}")
        self.rules[rule] = self.rules.get(rule, 0) + 1


def check_outline(macro, die, bounds, faults):
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]
    if macro["size"] is None:
        faults.add("outline", "SIZE", "the abstract has no SIZE")
    elif abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        faults.add("outline", "SIZE", f"{number(macro['size'][0])} by {number(macro['size'][1])} um, "
                   f"the die's bounding box is {number(width)} by {number(height)} um")
    outlines = [shape for shape in macro["obstructions"] if shape.layer == OUTLINE_LAYER]
    if not outlines:
        faults.add("outline", f"OBS {OUTLINE_LAYER}", f"no obstruction on {OUTLINE_LAYER} gives the die area")
    elif not any(same_polygon(shape.points, die) for shape in outlines):
        shapes = ", ".join(f"line {shape.line} {shape.text()}" for shape in outlines)
        faults.add("outline", f"OBS {OUTLINE_LAYER}", f"{shapes} differs from the die area "
                   f"({' '.join(f'{number(x)} {number(y)}' for x, y in die)})")


def check_obstructions(macro, notch, faults):
    for shape in macro["obstructions"]:
        if shape.layer in CHIP_LAYERS:
            faults.add("chip_layer", f"OBS {shape.layer}", f"line {shape.line} {shape.text()} obstructs a layer "
                       "that the chip's straps use")
        if notch is not None and shape.layer != OUTLINE_LAYER:
            covered = overlap(shape.points, notch)
            if covered > MIN_AREA:
                faults.add("notch", f"OBS {shape.layer}", f"line {shape.line} {shape.text()} covers "
                           f"{covered:.2f} um2 of the notch")


def check_pin_shapes(macro, notch, die_edges, die_rects, faults):
    for pin in macro["pins"].values():
        if not pin.shapes:
            faults.add("pins", pin.name, "the abstract gives the pin no shape")
            continue
        for shape in pin.shapes:
            if notch is not None and overlap(shape.points, notch) > MIN_AREA:
                faults.add("notch", pin.name, f"{shape.layer} {shape.text()} lies in the notch")
            elif not inside_die(shape, die_rects):
                faults.add("pins", pin.name, f"{shape.layer} {shape.text()} reaches outside the die")
            if shape.layer in CHIP_LAYERS:
                faults.add("chip_layer", pin.name, f"{shape.layer} {shape.text()} lies on a layer of the chip's straps")
        if pin.is_supply():
            continue
        if not any(touches(shape, die_edges) for shape in pin.shapes):
            shapes = ", ".join(f"{shape.layer} {shape.text()}" for shape in pin.shapes)
            faults.add("touch", pin.name, f"{shapes} has no edge on the outline")
        direction = pin.direction
        if direction in ("INPUT", "INOUT") and not any(value > 0 for value in pin.gate_areas):
            faults.add("antenna", pin.name, f"{direction} pin without ANTENNAGATEAREA above 0")
        if direction in ("OUTPUT", "INOUT") and not any(value > 0 for value in pin.diff_areas):
            faults.add("antenna", pin.name, f"{direction} pin without ANTENNADIFFAREA above 0")
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            faults.add("antenna", pin.name, f"direction '{direction}' leaves its antenna figures unknown")


def check_clearance(macro, faults):
    by_layer = {}
    for shape in macro["obstructions"]:
        by_layer.setdefault(shape.layer, []).append(shape)
    for pin in macro["pins"].values():
        if pin.is_supply():
            continue
        for pin_shape in pin.shapes:
            for shape in by_layer.get(pin_shape.layer, []):
                if points_box_gap(shape.points, pin_shape.box) >= PIN_CLEARANCE:
                    continue
                gap = distance(shape, pin_shape.box)
                if gap >= PIN_CLEARANCE - TOLERANCE:
                    continue
                where = "overlaps the pin" if gap == 0 else f"lies {gap:.3f} um from the pin, within {PIN_CLEARANCE} um"
                faults.add("clearance", pin.name, f"{shape.layer} obstruction line {shape.line} {shape.text()} {where}")


def shape_key(shape):
    return (shape.layer, tuple(round(value / TOLERANCE) for point in normal_polygon(shape.points) for value in point))


def check_against_def(macro, def_pins, faults):
    lef_pins = macro["pins"]
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.add("pins", name, "in the abstract, not in the DEF")
    for name in sorted(def_pins):
        theirs = def_pins[name]
        ours = lef_pins.get(name)
        if ours is None:
            faults.add("pins", name, "in the DEF, missing from the abstract")
            continue
        if ours.direction != theirs.direction:
            faults.add("pins", name, f"direction {ours.direction or 'none'} in the abstract, "
                       f"{theirs.direction or 'none'} in the DEF")
        if ours.use != theirs.use:
            faults.add("pins", name, f"use {ours.use} in the abstract, {theirs.use} in the DEF")
        if theirs.is_supply() or ours.is_supply():
            layers = sorted({shape.layer for shape in ours.shapes})
            wanted = sorted({shape.layer for shape in theirs.shapes})
            if layers != wanted:
                faults.add("pins", name, f"layers {' '.join(layers) or 'none'} in the abstract, "
                           f"{' '.join(wanted) or 'none'} in the DEF")
            continue
        if sorted(map(shape_key, ours.shapes)) != sorted(map(shape_key, theirs.shapes)):
            given = ", ".join(f"{shape.layer} {shape.text()}" for shape in ours.shapes) or "no shape"
            wanted = ", ".join(f"{shape.layer} {shape.text()}" for shape in theirs.shapes) or "no shape"
            faults.add("pins", name, f"{given} in the abstract, {wanted} in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the block")
    arguments = parser.parse_args()
    faults = Faults()

    # Read both files
    try:
        print(f"Reading {arguments.def_file}", flush=True)
        layout = read_def(arguments.def_file)
        print(f"Reading {arguments.lef}", flush=True)
        macros = read_lef(arguments.lef)
        design = layout["design"]
        if design not in macros:
            raise ParseError(f"{arguments.lef}: no MACRO {design}, the DEF's design")
    except ParseError as error:
        faults.add("parse", "input", str(error))
        print(faults.lines[0])
        print("Abstract check failed: 1 fault (parse 1)")
        return 1
    macro = macros[design]
    die = layout["die"]
    xs, ys = [x for x, _ in die], [y for _, y in die]
    bounds = (min(xs), min(ys), max(xs), max(ys))
    supply = sum(pin.is_supply() for pin in macro["pins"].values())
    size = " by ".join(number(value) for value in macro["size"]) + " um" if macro["size"] else "none"
    print(f"Read {len(macro['pins'])} pins ({supply} supply), {len(macro['obstructions'])} obstructions on "
          f"{len({shape.layer for shape in macro['obstructions']})} layers and size {size} from the abstract")
    print(f"Read a die area of {len(die)} points, bounding box {number(bounds[2] - bounds[0])} by "
          f"{number(bounds[3] - bounds[1])} um, and {len(layout['pins'])} pins from the DEF")

    # Move the DEF into the frame of the macro, whose origin is the lower-left corner of the die
    if bounds[0] or bounds[1]:
        die = [(x - bounds[0], y - bounds[1]) for x, y in die]
        for pin in layout["pins"].values():
            pin.shapes = [moved(shape, -bounds[0], -bounds[1]) for shape in pin.shapes]
        bounds = (0.0, 0.0, bounds[2] - bounds[0], bounds[3] - bounds[1])

    # Find the notch
    notch, reason = notch_of(die, bounds)
    if notch is None:
        faults.add("outline", "DIEAREA", reason)
    else:
        print(f"Notch from ({number(notch[0])}, {number(notch[1])}) to ({number(notch[2])}, {number(notch[3])}), "
              f"{number(notch[2] - notch[0])} by {number(notch[3] - notch[1])} um")
    die_edges = list(zip(die, die[1:] + die[:1]))
    die_rects = rectilinear_rects(die) or [bounds]

    # Run the rules
    print("Checking the outline, obstructions, pins and their clearance", flush=True)
    check_outline(macro, die, bounds, faults)
    check_obstructions(macro, notch, faults)
    check_pin_shapes(macro, notch, die_edges, die_rects, faults)
    check_against_def(macro, layout["pins"], faults)
    check_clearance(macro, faults)

    if faults.lines:
        for line in faults.lines:
            print(line)
        rules = ", ".join(f"{rule} {count}" for rule, count in faults.rules.items())
        print(f"Abstract check failed: {len(faults.lines)} fault{'s' if len(faults.lines) > 1 else ''} ({rules})")
        return 1
    print(f"PASS abstract {arguments.lef}: {len(macro['pins'])} pins match the DEF, "
          f"{len(macro['obstructions'])} obstructions keep clear of the notch, {' and '.join(CHIP_LAYERS)} "
          f"and every signal pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
