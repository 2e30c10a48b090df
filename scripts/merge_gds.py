# GDS merge
#
# Run with klayout -zz -r, from the DEF's folder, and the variables
# design, def_file, out, lyt, map, lefs and gds given by -rd (lists space-separated).

import os
import sys

import pya


def log(text):
    print(f"merge_gds: {text}", flush=True)


# Stop with an error; KLayout turns sys.exit into a normal end
def fail(text):
    print(f"merge_gds: error: {text}", file=sys.stderr, flush=True)
    os._exit(1)


# Read the routed DEF with the platform's technology and layer map
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")
log(f"read {def_file} with {len(lefdef.lef_files)} LEF files")

# Empty the cells that stand for the library cells, keeping the vias
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the layouts of the standard cells and SRAMs into the same cells
for path in gds.split():
    layout.read(path)
    log(f"merged {path}")

# Stop on a placed cell that no GDS file drew
empty = sorted(name for name in placed
               if layout.cell(name).is_empty() and not layout.cell(name).name.startswith("VIA"))
if empty:
    fail(f"no layout for {', '.join(empty)}")

# Write the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
log(f"wrote {out} with {len(placed)} kinds of placed cells")
