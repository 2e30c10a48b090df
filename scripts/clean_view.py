# Hand-off view cleaning

import argparse
import mmap
import re
import sys


def fail(text):
    sys.exit(f"clean_view: error: {text}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clean the block's views for the chip")
    modes = parser.add_subparsers(dest="mode", required=True)
    text = modes.add_parser("text", help="copy a text view with a neutral header")
    text.add_argument("--revision", required=True)
    text.add_argument("source")
    text.add_argument("output")
    gds = modes.add_parser("gds", help="keep the block's own layout, with library cells as empty references")
    gds.add_argument("--top", required=True)
    gds.add_argument("source")
    gds.add_argument("output")
    scan = modes.add_parser("scan", help="fail on a tool's name or a path of this machine")
    scan.add_argument("--forbid", required=True, help="tool names, space-separated")
    scan.add_argument("files", nargs="+")
    return parser.parse_args()


# Rewrite the header lines that name the writing tool
# Header comments carry "generated-by:", and a SPEF names the tool in
# *PROGRAM and *VERSION, which must stay as quoted strings.
def clean_text(source, output, revision):
    neutral = f"Written by make views-{revision} from the routed database"
    rewritten = 0
    with open(source) as reader, open(output, "w") as writer:
        for line in reader:
            if "generated-by:" in line or line.startswith(("*PROGRAM ", "*VERSION ")):
                stripped = line.strip()
                if stripped.startswith("*PROGRAM "):
                    line = f'*PROGRAM "make views-{revision}"\n'
                elif stripped.startswith("*VERSION "):
                    line = '*VERSION "routed database"\n'
                elif stripped.startswith("/*") and stripped.endswith("*/"):
                    line = f"/* {neutral} */\n"
                elif stripped.startswith("//"):
                    line = f"// {neutral}\n"
                elif stripped.startswith("#"):
                    line = f"# {neutral}\n"
                else:
                    fail(f"{source}: cannot rewrite the line {stripped}")
                rewritten += 1
            writer.write(line)
    print(f"Wrote {output}, {rewritten} header lines rewritten")


# Keep the top cell's wires, vias, pins and labels, and empty the cells of
# the library and the SRAMs, which the chip's merge fills again by name
def clean_gds(source, output, top_name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {source}")
    emptied = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.prune_subcells()
            cell.clear()
            emptied += 1
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.write_context_info = False
    options.select_cell(top.cell_index())
    layout.write(output, options)
    print(f"Wrote {output}, {emptied} library cells left as empty references")


# Look for tool names and paths of this machine in text and binary views alike
def scan(files, names):
    words = [re.escape(name.encode()) for name in names]
    pattern = re.compile(rb"|".join(words + [rb"/(?:opt|work|var|tmp|home|root)/"]), re.IGNORECASE)
    found = 0
    for path in files:
        with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            match = pattern.search(data)
            if match:
                start = max(0, match.start() - 40)
                context = data[start:match.end() + 40].decode(errors="replace").replace("\n", " ")
                print(f"clean_view: {path} holds {match[0].decode(errors='replace')!r}: ...{context}...")
                found += 1
    if found:
        fail(f"{found} of {len(files)} views name a tool or a path of this machine")
    print(f"clean_view: {len(files)} views name no tool and no path of this machine")


def main():
    arguments = parse_arguments()
    if arguments.mode == "text":
        clean_text(arguments.source, arguments.output, arguments.revision)
    elif arguments.mode == "gds":
        clean_gds(arguments.source, arguments.output, arguments.top)
    else:
        scan(arguments.files, arguments.forbid.split())


if __name__ == "__main__":
    main()
