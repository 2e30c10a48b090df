#!/usr/bin/env python3
"""Stage table of a loop path before and after a timing change"""

import argparse
import json
import sys
from pathlib import Path


def fail(text):
    print(f"path_table: error: {text}", file=sys.stderr)
    sys.exit(1)


def read_path(file):
    if not Path(file).is_file():
        fail(f"no file {file}")
    try:
        checks = json.loads(Path(file).read_text())["checks"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read {file}: {error}")
    if len(checks) != 1:
        fail(f"{file} holds {len(checks)} paths, not one")
    check = checks[0]
    for key in ("startpoint", "endpoint", "source_path", "slack", "data_arrival_time", "required_time"):
        if key not in check:
            fail(f"{file} has no {key}")
    return check


# List each cell of a data path with its delay, output slew, load and fanout
def stages(check, file):
    points = check["source_path"]
    rows = []
    for index, point in enumerate(points):
        if "capacitance" not in point or index == 0:
            continue
        before = points[index - 1]
        if before.get("instance") != point.get("instance"):
            fail(f"{file}: the output {point['pin']} follows no input of its cell")
        rows.append({"instance": point["instance"], "cell": point["cell"].removeprefix("sg13g2_"),
                     "delay": (point["arrival"] - before["arrival"]) * 1e9, "slew": point["slew"] * 1e9,
                     "load": point["capacitance"] * 1e15, "fanout": point.get("fanout", "")})
    if not rows:
        fail(f"{file}: no stage on the data path")
    return rows


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the path before the change")
    parser.add_argument("after", help="the path between the same start and end after the change")
    parser.add_argument("worst", help="the worst path into the same templates after the change")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    before = read_path(arguments.before)
    after = read_path(arguments.after)
    worst = read_path(arguments.worst)
    if (before["startpoint"], before["endpoint"]) != (after["startpoint"], after["endpoint"]):
        fail(f"{arguments.after} runs from {after['startpoint']} to {after['endpoint']}, not the path before")
    old = stages(before, arguments.before)
    new = {row["instance"]: row for row in stages(after, arguments.after)}
    if not set(new) <= {row["instance"] for row in old}:
        fail(f"{arguments.after} passes cells that the path before does not: {sorted(set(new) - {row['instance'] for row in old})}")

    body = []
    for row in old:
        later = new.get(row["instance"])
        if later is None:
            body.append([row["instance"], row["cell"], f"{row['delay']:.3f}", f"{row['slew']:.3f}",
                         f"{row['load']:.1f}", "bypassed", "", "", f"{-row['delay']:+.3f}"])
        else:
            body.append([row["instance"], row["cell"], f"{row['delay']:.3f}", f"{row['slew']:.3f}",
                         f"{row['load']:.1f}", f"{later['delay']:.3f}", f"{later['slew']:.3f}",
                         f"{later['load']:.1f}", f"{later['delay'] - row['delay']:+.3f}"])
    header = ["stage", "cell", "delay", "slew", "load fF", "delay after", "slew after", "load after", "change"]

    lines = [arguments.title, "=" * len(arguments.title), "",
             f"From {before['startpoint']} to {before['endpoint']}, times in ns at the slow corner.", ""]
    lines += table(header, body)
    lines += ["",
              f"Data arrival {before['data_arrival_time'] * 1e9:.3f} ns before and {after['data_arrival_time'] * 1e9:.3f} ns after, "
              f"required {before['required_time'] * 1e9:.3f} and {after['required_time'] * 1e9:.3f} ns, "
              f"slack {before['slack'] * 1e9:+.4f} and {after['slack'] * 1e9:+.4f} ns.",
              "",
              f"The worst path into the same templates after the change runs from {worst['startpoint']} to "
              f"{worst['endpoint']}, slack {worst['slack'] * 1e9:+.4f} ns.", ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"path_table: wrote {arguments.output}, {len(body)} stages, slack {before['slack'] * 1e9:+.4f} -> "
          f"{after['slack'] * 1e9:+.4f} ns, worst after {worst['slack'] * 1e9:+.4f} ns")


if __name__ == "__main__":
    main()
