# Block abstract on the L-shaped outline

import argparse
import re
import sys
from decimal import Decimal


def fail(text):
    sys.exit(f"abstract_lef: error: {text}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the block's LEF abstract from its routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--pins", required=True, help="abstract of the routed database, for the antenna figures")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--obstruct", required=True, help="layers to obstruct, space-separated")
    parser.add_argument("--revision", required=True)
    parser.add_argument("output")
    return parser.parse_args()


# Read the outline and the pins of the DEF, which come before its nets
def read_def(path):
    design = None
    units = None
    die = None
    section = None
    pins_text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "pins":
                pins_text.append(line)
    if design is None or units is None or not die or section is None:
        fail(f"{path} lacks DESIGN, UNITS, DIEAREA or PINS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    pins = [parse_pin(statement) for statement in " ".join(pins_text).split(";") if statement.strip()]
    return design, units, die, pins


# Turn a pin shape by the DEF orientation of its placement
def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def parse_pin(statement):
    words = statement.split()
    if words[0] != "-":
        fail(f"unexpected pin statement: {statement.strip()[:80]}")
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    shapes = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            fail(f"pin {pin['name']}: unexpected word {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            shapes = []
            pin["ports"].append({"shapes": shapes, "at": None})
        elif keyword == "LAYER":
            if shapes is None:
                shapes = []
                pin["ports"].append({"shapes": shapes, "at": None})
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [int(word) for word in words[index:index + 8] if word not in "()"]
            shapes.append((layer, numbers[:4]))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 1]), int(words[index + 2])
            pin["ports"][-1]["at"] = (x, y, words[index + 4])
            index += 5
        else:
            fail(f"pin {pin['name']}: statement + {keyword} is not handled")
    for port in pin["ports"]:
        if port["at"] is None:
            fail(f"pin {pin['name']} is not placed")
        x, y, orientation = port["at"]
        placed = []
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [orient(x0, y0, orientation), orient(x1, y1, orientation)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            placed.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        port["shapes"] = placed
    return pin


# Yield the name and the words of every line in the LEF blocks that a keyword opens, with no words at a block's start
def lef_blocks(path, keyword):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == keyword and len(words) == 2:
                    name = words[1]
                    yield name, []
            elif words == ["END", name]:
                name = None
            else:
                yield name, words


# Read each pin's antenna lines and rectangles from the database's abstract
def read_pin_abstract(path, units):
    pins = {}
    layer = None
    for name, words in lef_blocks(path, "PIN"):
        pin = pins.setdefault(name, {"antenna": [], "shapes": []})
        if not words:
            continue
        if words[0].startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(int(Decimal(word) * units) for word in words[1:5])
            pin["shapes"].append((layer, box))
    return pins


# Take each layer's type and its spacing at a short parallel run, beside the widest shape
def read_tech(path):
    layers = {}
    table = False
    for name, words in lef_blocks(path, "LAYER"):
        layer = layers.setdefault(name, {"type": None, "spacing": None})
        if not words:
            table = False
        elif words[0] == "TYPE":
            layer["type"] = words[1].rstrip(";")
        elif words[0] == "SPACING" and len(words) == 3 and layer["spacing"] is None:
            layer["spacing"] = Decimal(words[1])
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH":
            spacing = Decimal(words[2])
            if layer["spacing"] is None or spacing > layer["spacing"]:
                layer["spacing"] = spacing
            table = not words[-1].endswith(";")
    return layers


# Cut rectangles out of rectangles, in horizontal slabs
def subtract(bases, holes):
    levels = sorted({y for box in bases + holes for y in (box[1], box[3])})
    open_boxes = {}
    result = []
    for bottom, top in zip(levels, levels[1:]):
        spans = merge([(box[0], box[2]) for box in bases if box[1] <= bottom and box[3] >= top])
        for x0, x1 in merge([(box[0], box[2]) for box in holes if box[1] <= bottom and box[3] >= top]):
            spans = [piece for span in spans for piece in ((span[0], min(span[1], x0)), (max(span[0], x1), span[1]))
                     if piece[0] < piece[1]]
        current = {}
        for span in spans:
            start = open_boxes.pop(span, bottom)
            current[span] = start
        for span, start in open_boxes.items():
            result.append((span[0], start, span[1], bottom))
        open_boxes = current
    for span, start in open_boxes.items():
        result.append((span[0], start, span[1], levels[-1]))
    return sorted(result, key=lambda box: (box[1], box[0], box[3], box[2]))


def merge(spans):
    merged = []
    for x0, x1 in sorted(spans):
        if merged and x0 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    return merged


def polygon_edges(points):
    return list(zip(points, points[1:] + points[:1]))


# Open the obstruction from a signal pin to the outline edge it faces
# The opening keeps the layer's spacing on every side of the pin, so that a
# wire from outside the outline can reach the pin.
def pin_opening(box, spacing, edges):
    x0, y0, x1, y1 = box
    best = None
    for (ax, ay), (bx, by) in edges:
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            distance = x0 - ax if ax <= x0 else ax - x1 if ax >= x1 else 0
            opening = (min(ax, x0 - spacing), y0 - spacing, max(ax, x1 + spacing), y1 + spacing)
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            distance = y0 - ay if ay <= y0 else ay - y1 if ay >= y1 else 0
            opening = (x0 - spacing, min(ay, y0 - spacing), x1 + spacing, max(ay, y1 + spacing))
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, opening)
    if best is None:
        fail(f"no outline edge faces the pin at {box}")
    return best


def inside(box, legs):
    return not subtract([box], legs)


def micron(value, units):
    return f"{(Decimal(value) / units).normalize():f}"


def main():
    arguments = parse_arguments()
    design, units, die, pins = read_def(arguments.def_file)
    abstract = read_pin_abstract(arguments.pins, units)
    layers = read_tech(arguments.tech)
    obstructed = arguments.obstruct.split()
    for layer in obstructed:
        if layer not in layers:
            fail(f"layer {layer} is not in {arguments.tech}")
    overlap = [name for name, layer in layers.items() if layer["type"] == "OVERLAP"]
    if len(overlap) != 1:
        fail(f"{arguments.tech} has {len(overlap)} OVERLAP layers, not one")
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    cells = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
             if point_inside(((x0 + x1) / 2, (y0 + y1) / 2), die)]
    legs = subtract(cells, [])
    edges = polygon_edges(die)
    print(f"abstract_lef: outline of {len(die)} corners in {len(legs)} rectangles, {len(pins)} pins")

    # Cut each signal pin's opening, and each supply pin's own shapes, out of its layer
    # The supply pins are cut out exactly, so that no obstruction covers the
    # TopMetal1 straps that the chip's TopMetal2 straps drop onto.
    holes = {layer: [] for layer in obstructed}
    apart = 0
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for port in pin["ports"]:
            for layer, box in port["shapes"]:
                if not inside(box, legs):
                    fail(f"pin {pin['name']} has a shape outside the outline: {box}")
                if layer not in holes:
                    continue
                if supply:
                    holes[layer].append(box)
                    continue
                if layers[layer]["spacing"] is None:
                    fail(f"layer {layer} of pin {pin['name']} has no spacing")
                spacing = int(layers[layer]["spacing"] * units)
                distance, opening = pin_opening(box, spacing, edges)
                if distance:
                    apart += 1
                holes[layer].append(opening)
        if supply:
            continue
        found = abstract.get(pin["name"])
        if found is None:
            fail(f"pin {pin['name']} is missing from {arguments.pins}")
        shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        if sorted(found["shapes"]) != sorted(shapes):
            fail(f"pin {pin['name']}: the database has {found['shapes']}, the DEF {shapes}")
        wanted = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(pin["direction"])
        if wanted and not any(line.startswith(wanted) for line in found["antenna"]):
            fail(f"pin {pin['name']} has no {wanted}")
    if apart:
        print(f"abstract_lef: {apart} pins stand apart from the outline, and their openings reach it")

    # Write the abstract
    lines = [
        f"# Abstract of {design}, written by make views-{arguments.revision} from the routed database",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {micron(max(xs) - min(xs), units)} BY {micron(max(ys) - min(ys), units)} ;",
    ]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["name"] in abstract and pin["use"] not in ("POWER", "GROUND"):
            lines += [f"    {line}" for line in abstract[pin["name"]]["antenna"]]
        for port in pin["ports"]:
            lines.append("    PORT")
            layer = None
            for shape_layer, box in port["shapes"]:
                if shape_layer != layer:
                    layer = shape_layer
                    lines.append(f"      LAYER {layer} ;")
                lines.append(f"        RECT {' '.join(micron(value, units) for value in box)} ;")
            lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines += ["  OBS", f"    LAYER {overlap[0]} ;",
              f"      POLYGON {' '.join(micron(value, units) for point in die for value in point)} ;"]
    count = 0
    for layer in obstructed:
        boxes = subtract(legs, holes[layer])
        count += len(boxes)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(micron(value, units) for value in box)} ;" for box in boxes]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"abstract_lef: {count} obstructions on {len(obstructed)} layers")
    print(f"Wrote {arguments.output}")


# Tell by crossings whether a point lies inside the outline
def point_inside(point, polygon):
    x, y = point
    crossings = 0
    for (ax, ay), (bx, by) in polygon_edges(polygon):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


if __name__ == "__main__":
    main()
