# Mask list of a layout change

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

THREADS = 4


def log(text):
    print(f"mask_list: {text}", flush=True)


def fail(text):
    sys.exit(f"mask_list: error: {text}")


def parse_arguments():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts")
    parser.add_argument("--old", required=True, help="GDS of the old layout")
    parser.add_argument("--new", required=True, help="GDS of the new layout")
    parser.add_argument("--top", default="hermippe")
    parser.add_argument("--output", help="table to write, as reStructuredText when it ends in .rst")
    parser.add_argument("--layer-properties", default=kit, help="the kit's layer properties, for the layer names")
    return parser.parse_args()


# Name each layer and datatype after the kit's layer properties
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {path}")
    log(f"read {path}: {layout.cells()} cells, {len(layout.layer_infos())} layers")
    return layout, top, placed_counts(layout, top)


# Return how often each cell is placed in the flattened top cell
def placed_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if counts.get(index, 0) == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def flat_shape_count(layout, counts, index):
    return sum(layout.cell(cell).shapes(index).size() * count for cell, count in counts.items() if count)


def flat_texts(layout, top, index, scale):
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(scale * item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


# Compare one layer of both layouts
# The XOR runs on the hierarchy for speed, and its result is flattened and
# merged before its polygons are counted, because the hierarchical result
# splits a polygon wherever it crosses a cell boundary.
def compare_layer(old, new, key, store):
    regions = []
    texts = []
    counts = []
    try:
        for layout, top, placed in (old, new):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                texts.append(Counter())
                counts.append(0)
                continue
            scale = db.ICplxTrans(layout.dbu / old[0].dbu)
            regions.append(db.Region(top.begin_shapes_rec(index), store, scale))
            texts.append(flat_texts(layout, top, index, scale))
            counts.append(flat_shape_count(layout, placed, index))
        difference = regions[0] ^ regions[1]
        difference.flatten()
        changed = difference.merged().count()
    except RuntimeError as error:
        fail(f"cannot read layer {key[0]}/{key[1]}: {error}")
    changed_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return {"key": key, "layer": f"{key[0]}/{key[1]}", "old": counts[0], "new": counts[1], "polygons": changed,
            "texts": changed_texts}


# Return the placements of the top cell's instances other than vias, and the
# kinds of placed cells that hold no shapes
def placements(layout, top):
    placed = Counter()
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        key = (cell.name, str(instance.dcplx_trans))
        if instance.is_regular_array():
            key += (str(instance.da), str(instance.db), instance.na, instance.nb)
        placed[key] += 1
        if cell.is_empty():
            empty.add(cell.name)
    return placed, empty


def format_table(rows, names, rst):
    header = ["GDS layer", "name", "old shapes", "new shapes", "changed polygons", "changed texts"]
    lines = [[row["layer"], names.get(row["key"], "-"), str(row["old"]), str(row["new"]),
              str(row["polygons"]), str(row["texts"])] for row in rows]
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]

    def join(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        return [rule, join(header), rule] + [join(cells) for cells in lines] + [rule]
    return [join(header)] + [join(cells) for cells in lines]


def main():
    arguments = parse_arguments()
    started = time.time()
    names = layer_names(arguments.layer_properties)
    old = read_layout(arguments.old, arguments.top)
    new = read_layout(arguments.new, arguments.top)
    if old[0].dbu != new[0].dbu:
        log(f"database units differ ({old[0].dbu} and {new[0].dbu} um), comparing on {old[0].dbu} um")

    # Compare every layer that either layout holds
    keys = sorted({(info.layer, info.datatype) for layout, _, _ in (old, new) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    equal = []
    for key in keys:
        row = compare_layer(old, new, key, store)
        name = names.get(key, "-")
        if row["polygons"] or row["texts"]:
            rows.append(row)
            log(f"{row['layer']} {name}: {row['polygons']} polygons and {row['texts']} texts changed "
                f"({time.time() - started:.0f} s)")
        else:
            equal.append(row["layer"])
            log(f"{row['layer']} {name}: equal, {row['old']} shapes ({time.time() - started:.0f} s)")

    # Write the table
    rst = bool(arguments.output) and arguments.output.endswith(".rst")
    text = []
    if rst:
        title = f"Layers changed in {arguments.new}"
        text += [title, "=" * len(title), "", f"Compared with {arguments.old}, top cell {arguments.top}, "
                 f"flat and merged on each layer, by scripts/mask_list.py.", ""]
    if rows:
        text += format_table(rows, names, rst)
    else:
        text.append("No layer differs.")
    text += ["", f"{len(rows)} layers differ, {len(equal)} layers equal: {' '.join(equal) or '-'}"]

    # Compare the placed cells
    old_placed, old_empty = placements(old[0], old[1])
    new_placed, new_empty = placements(new[0], new[1])
    moved = sum(((old_placed - new_placed) + (new_placed - old_placed)).values())
    text.append(f"{sum(old_placed.values())} cells placed in the old layout, {sum(new_placed.values())} in the new, "
                f"{moved} placements in one of them alone")
    empty = sorted(old_empty | new_empty)
    if empty:
        text.append(f"{len(empty)} kinds of placed cells hold no shapes, so their layers are not compared")
    print("\n".join(text))
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write("\n".join(text) + "\n")
        log(f"wrote {arguments.output}")
    log(f"compared {len(keys)} layers in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
