#!/usr/bin/env python3
"""Timing at the flow platform's library revision against sign-off's, by level"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = ("platform", "0.1.3")
SIGNOFF = ("signoff", "0.1.4")
OURS, THEIRS = PLATFORM[1], SIGNOFF[1]
FIELDS = {"basis": 2, "case": 2, "wires": 2, "worst": 3, "loop": 2, "port": 5, "limit": 3, "path": 5,
          "seconds": 1, "complete": 0}
LIMITS = ("slew", "capacitance", "fanout")
CHECKS = {"max": "setup", "min": "hold"}
CLOCK_PARTS = ("launch clock", "capture clock", "clock reconvergence pessimism")
CLOCK_ITEM = re.compile(r"^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^clock network delay")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


# Facts of one session
def read_facts(path, basis, mode, corner):
    if not path.is_file():
        fail(f"no session facts {path}")
    facts = {"worst": {}, "loop": {}, "port": {}, "limit": {}, "path": {}}
    seen = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in FIELDS or len(values) != FIELDS[kind]:
            fail(f"{path}: unread line: {line}")
        seen.add(kind)
        if kind == "basis" and tuple(values) != basis:
            fail(f"{path} is timed on the {values[0]} basis at {values[1]}, not {basis[0]} at {basis[1]}")
        elif kind == "case" and values != [mode, corner]:
            fail(f"{path} holds {values[0]} at {values[1]}, not {mode} at {corner}")
        elif kind == "worst":
            facts["worst"][values[0]] = (number(values[1], path), int(values[2]))
        elif kind == "loop":
            facts["loop"][int(values[0])] = number(values[1], path)
        elif kind == "port":
            facts["port"][tuple(values[:3])] = (number(values[3], path), number(values[4], path))
        elif kind == "limit":
            facts["limit"][values[0]] = (number(values[1], path), int(values[2]))
        elif kind == "seconds":
            facts["seconds"] = number(values[0], path)
        elif kind == "path":
            facts["path"][int(values[0])] = {"delay": values[1], "slack": number(values[2], path),
                                            "start": values[3], "end": values[4]}
    missing = {"basis", "case", "wires", "worst", "loop", "port", "limit", "seconds", "complete"} - seen
    if missing or set(facts["worst"]) != {"setup", "hold"} or set(facts["limit"]) != set(LIMITS):
        fail(f"{path} lacks {', '.join(sorted(missing)) or 'a worst slack or limit line'}")
    facts["paths"] = read_paths(path.with_name("paths.rpt"), facts["path"])
    return facts


# Path reports of one session, each as the timer writes it with fanout, capacitance and slew
def read_paths(path, listed):
    if not path.is_file():
        fail(f"no path reports {path}")
    blocks = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"^path (\d+) (max|min)$", line)
        if match:
            current = int(match.group(1))
            blocks[current] = (match.group(2), [])
        elif current is not None:
            blocks[current][1].append(line)
        elif line.strip():
            fail(f"{path}: unread line: {line}")
    if set(blocks) != set(listed):
        fail(f"{path} reports paths {sorted(blocks)}, the facts list {sorted(listed)}")
    paths = {}
    for current, (delay, lines) in blocks.items():
        where = f"{path} path {current}"
        parts = parse_report(lines, listed[current]["start"], where)
        if delay != listed[current]["delay"] or abs(parts["slack"] - listed[current]["slack"]) > 0.00015:
            fail(f"{where} disagrees with its facts line")
        parts["delay"] = delay
        paths[current] = parts
    return paths


def parse_report(lines, start, where):
    columns = None
    rows = []
    for line in lines:
        if columns is None:
            if line.startswith("Fanout"):
                columns = [line.index(word) + len(word) for word in ("Fanout", "Cap", "Slew", "Delay", "Time")]
            elif line.strip() and not re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.+\)$", line):
                fail(f"{where}: unread line: {line}")
            continue
        if not line.strip() or re.match(r"^-+$", line):
            continue
        cells = []
        left = 0
        for right in columns:
            cells.append(line[left:right].strip())
            left = right
        text = line[left:].strip()
        try:
            fanout, cap, slew, delay, time = [float(cell) if cell else None for cell in cells]
        except ValueError:
            fail(f"{where}: unread line: {line}")
        match = re.match(r"^([\^v]) (\S+) \((\S+)\)$", text)
        if match and delay is not None:
            rows.append({"edge": match.group(1), "pin": match.group(2), "cell": match.group(3),
                         "slew": slew, "delay": delay, "time": time, "output": fanout is not None})
        elif text and time is not None:
            rows.append({"item": re.sub(r"^[\^v] ", "", text), "delay": delay, "time": time})
        else:
            fail(f"{where}: unread line: {line}")
    if columns is None:
        fail(f"{where}: no path report")
    return split_path(rows, start, where)


# Cut a path into its launch clock, data path, capture clock and check
def split_path(rows, start, where):
    parts = {"launch": [], "data": [], "capture": [], "check": []}
    part = "launch"
    for row in rows:
        item = row.get("item")
        if part == "launch" and row.get("pin") == start:
            part = "data"
        if item == "data arrival time" and part == "data":
            parts["arrival"] = row["time"]
            part = "capture"
        elif item == "data required time" and part == "capture":
            parts["required"] = row["time"]
            part = "end"
        elif part == "end":
            if item and item.startswith("slack"):
                parts["slack"] = row["time"]
            elif item not in ("data required time", "data arrival time"):
                fail(f"{where}: unread row {row}")
        elif part == "data" and item:
            fail(f"{where}: unread row {row} in the data path")
        elif part == "capture" and item and not CLOCK_ITEM.match(item):
            parts["check"].append(row)
        else:
            parts[part].append(row)
    if part != "end" or "slack" not in parts or not parts["data"]:
        fail(f"{where}: no data path from {start}, required time or slack")
    parts["launch_time"] = parts["launch"][-1]["time"] if parts["launch"] else 0.0
    parts["capture_time"] = parts["capture"][-1]["time"] if parts["capture"] else 0.0
    return parts


# Name the arc of each stage: a cell's input to output pin, or the wire into an input
def stages(rows, part):
    named = []
    before = {}
    for row in rows:
        if "pin" not in row:
            continue
        instance, _, terminal = row["pin"].rpartition("/")
        if not row["output"]:
            arc = "wire"
        elif row["cell"] in ("in", "out"):
            arc = "port"
        else:
            source = before.get("pin", "")
            arc = f"{source.rpartition('/')[2]}->{terminal}" if source.rpartition("/")[0] == instance else terminal
        named.append(dict(row, arc=arc, part=part))
        before = row
    return named


# Pair the stages of a part at both revisions, where both pass the same pins
def pair_stages(new_rows, old_rows, part):
    new, old = stages(new_rows, part), stages(old_rows, part)
    if [stage["pin"] for stage in new] != [stage["pin"] for stage in old]:
        return None
    return [dict(stage, before=before["delay"], before_slew=before["slew"], change=stage["delay"] - before["delay"])
            for stage, before in zip(new, old)]


# Split the change of a path's slack from sign-off's revision into its parts, as gains to the slack
def compare(platform, signoff, where):
    if [(row["edge"], row["pin"]) for row in platform["data"]] != [(row["edge"], row["pin"]) for row in signoff["data"]]:
        fail(f"{where} takes other pins at {THEIRS}")
    sign = 1 if platform["delay"] == "max" else -1
    data = pair_stages(platform["launch"][-1:] + platform["data"], signoff["launch"][-1:] + signoff["data"], "data")
    if data is None:
        fail(f"{where} starts from another register at {THEIRS}")
    data = data[-len(platform["data"]):]
    cells = sum(stage["change"] for stage in data if stage["arc"] != "wire")
    wires = sum(stage["change"] for stage in data if stage["arc"] == "wire")
    input_delay = sum(row["delay"] for row in platform["launch"] if row.get("item") == "input external delay") - \
        sum(row["delay"] for row in signoff["launch"] if row.get("item") == "input external delay")
    gains = {"data path cells": -sign * cells, "data path wires": -sign * wires,
             "launch clock": -sign * (platform["launch_time"] - signoff["launch_time"] - input_delay),
             "input delay": -sign * input_delay,
             "capture clock": sign * (platform["capture_time"] - signoff["capture_time"])}
    old_items = {row["item"]: row["delay"] for row in signoff["check"]}
    for row in platform["check"]:
        if row["item"] not in old_items:
            fail(f"{where} has no {row['item']} at {THEIRS}")
        gains[row["item"]] = sign * (row["delay"] - old_items.pop(row["item"]))
    if old_items:
        fail(f"{where} has no {', '.join(old_items)} at {OURS}")
    total = platform["slack"] - signoff["slack"]
    if abs(sum(gains.values()) - total) > 0.0005:
        fail(f"{where}: the parts of the change add to {sum(gains.values()):.4f} ns, not {total:.4f} ns")
    arcs = defaultdict(lambda: [0.0, 0])
    for stage in data:
        if stage["arc"] not in ("wire", "port"):
            arcs[f"{stage['cell']} {stage['arc']}"][0] += stage["change"]
            arcs[f"{stage['cell']} {stage['arc']}"][1] += 1
    moved = list(data)
    clocks = []
    for part in ("launch", "capture"):
        paired = pair_stages(platform[part], signoff[part], part)
        if paired is None:
            clocks.append(part)
        else:
            moved += paired
    cell_stages = [stage for stage in data if stage["arc"] not in ("wire", "port")]
    return {"total": total, "gains": gains, "moved": moved, "arcs": arcs, "clocks": clocks,
            "cells": (len(cell_stages), sum(stage["before"] for stage in cell_stages),
                      sum(stage["delay"] for stage in cell_stages))}


# One level's sessions
def read_level(folder, modes, corners, compared):
    cases = [(mode, corner) for mode in modes for corner in corners]
    level = {"platform": {}, "signoff": {}}
    for mode, corner in cases:
        level["platform"][(mode, corner)] = read_facts(folder / f"platform.{mode}.{corner}" / "facts.tsv", PLATFORM,
                                                       mode, corner)
    for mode, corner in cases:
        if (mode, corner) in compared or level["platform"][(mode, corner)]["path"]:
            level["signoff"][(mode, corner)] = read_facts(folder / f"signoff.{mode}.{corner}" / "facts.tsv",
                                                          SIGNOFF, mode, corner)
    return level


def figure(value, digits=3):
    if value is None:
        return "-"
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def signed(value):
    text = f"{value:+.3f}"
    return "+0.000" if float(text) == 0 else text


def pair(first, second):
    return f"{figure(first)}/{figure(second)}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


TABLE = "{:15} {:10} {:6} {:6} {:>7} {:>4} {:>7} {:>4}  {:27} {:>13} {:>13}  {:>9} {:>9} {:>6}"


def table_head():
    return [TABLE.format("level", "mode", "corner", "rev", "setup", "fail", "hold", "fail", "loop by lane",
                         "input s/h", "output s/h", "slew", "cap", "fanout")]


def table_row(name, mode, corner, revision, facts):
    setup, setup_failing = facts["worst"]["setup"]
    hold, hold_failing = facts["worst"]["hold"]
    inputs = [value for key, value in facts["port"].items() if key[0] == "input"]
    outputs = [value for key, value in facts["port"].items() if key[0] == "output"]
    limits = {kind: f"{figure(value, 3 if kind != 'fanout' else 0)}/{count}"
              for kind, (value, count) in facts["limit"].items()}
    return TABLE.format(name, mode, corner, revision, figure(setup), setup_failing, figure(hold), hold_failing,
                        " ".join(figure(facts["loop"][lane]) for lane in sorted(facts["loop"])),
                        pair(worst(value[0] for value in inputs), worst(value[1] for value in inputs)),
                        pair(worst(value[0] for value in outputs), worst(value[1] for value in outputs)),
                        limits["slew"], limits["capacitance"], limits["fanout"])


def run_time(name, level):
    seconds = {f"{basis} {mode} {corner}": facts["seconds"] for basis in ("platform", "signoff")
               for (mode, corner), facts in level[basis].items()}
    longest = max(seconds, key=seconds.get)
    return (f"The {len(seconds)} sessions of {name} took {sum(seconds.values()):.1f} s in all, "
            f"the longest {seconds[longest]:.1f} s ({longest}).")


def level_rows(name, level):
    rows = []
    for (mode, corner), facts in level["platform"].items():
        rows.append(table_row(name, mode, corner, OURS, facts))
        if (mode, corner) in level["signoff"]:
            rows.append(table_row("", "", "", THEIRS, level["signoff"][(mode, corner)]))
    return rows


# Text on the failing paths of one case that can be quoted as it stands
def explain(mode, corner, platform, signoff):
    lines = []
    for delay, check in CHECKS.items():
        numbers = sorted(number_ for number_, path in platform["path"].items() if path["delay"] == delay)
        if not numbers:
            continue
        failing = platform["worst"][check][1]
        first = numbers[0]
        path = platform["path"][first]
        where = f"{mode} at {corner}, path {first}"
        result = compare(platform["paths"][first], signoff["paths"][first], where)
        old = signoff["path"][first]["slack"]
        shown = f"the {len(numbers)} worst" if failing > len(numbers) else f"all {failing}"
        text = (f"In {mode} mode at the {corner} corner {failing} endpoints fail {check} at {OURS} "
                f"({shown} are listed below). The worst misses by {-path['slack']:.3f} ns at {path['end']}, "
                f"launched from {path['start']}. The same path keeps {old:.3f} ns at {THEIRS}, so the library "
                f"alone moves its slack by {result['total']:+.3f} ns.")
        parts = sorted(result["gains"].items(), key=lambda part: abs(part[1]), reverse=True)
        said = [f"{name} {signed(gain)} ns" for name, gain in parts if abs(gain) >= 0.0005]
        text += " By part of the path, as gains to the slack: " + ", ".join(said) + "."
        count, before, after = result["cells"]
        if count and before > 0:
            text += (f" The {count} cell arcs of the data path take {after:.3f} ns against {before:.3f} ns, "
                     f"{100 * (after - before) / before:+.1f}% in all.")
        clock = sum(result["gains"].get(name, 0.0) for name in CLOCK_PARTS)
        text += f" The clocks with their reconvergence pessimism give {clock:+.3f} ns together."
        arcs = sorted(result["arcs"].items(), key=lambda arc: abs(arc[1][0]), reverse=True)[:3]
        if arcs:
            text += " In the data path the delay moved most in " + ", ".join(
                f"{arc} ({change:+.3f} ns over {count} stage{'s' if count > 1 else ''})"
                for arc, (change, count) in arcs) + "."
        for part in result["clocks"]:
            text += f" The {part} clock passes other pins at the two revisions, so its stages are not paired."
        lines += wrap(text) + [""]

        lines.append("Slack of each path and the gains that make up its change, in ns")
        lines.append(f"{'path':>4} {OURS:>7} {THEIRS:>7} {'change':>7} {'cells':>7} {'wires':>7} {'clocks':>7} "
                     f"{'other':>7}  startpoint -> endpoint")
        for number_ in numbers:
            new, before = platform["path"][number_], signoff["path"][number_]
            gains = compare(platform["paths"][number_], signoff["paths"][number_], f"{mode} at {corner}, path {number_}")["gains"]
            cells, wires = gains["data path cells"], gains["data path wires"]
            clocks = sum(gains.get(name, 0.0) for name in CLOCK_PARTS)
            other = sum(gains.values()) - cells - wires - clocks
            changes = [signed(value) for value in (new["slack"] - before["slack"], cells, wires, clocks, other)]
            lines.append(f"{number_:>4} {new['slack']:>7.3f} {before['slack']:>7.3f} "
                         + " ".join(f"{change:>7}" for change in changes) + f"  {new['start']} -> {new['end']}")
        lines.append("")

        lines.append(f"Stages of path {first} whose delay moved most, in ns")
        lines.append(f"{'part':7} {'pin':50} {'cell':18} {'arc':8} {THEIRS:>7} {OURS:>7} {'change':>7} "
                     f"{'slew ' + THEIRS:>10} {OURS:>7}")
        for stage in sorted(result["moved"], key=lambda stage: abs(stage["change"]), reverse=True)[:10]:
            lines.append(f"{stage['part']:7} {stage['edge']} {stage['pin']:48} {stage['cell']:18} {stage['arc']:8} "
                         f"{stage['before']:>7.4f} {stage['delay']:>7.4f} {stage['change']:>+7.4f} "
                         f"{figure(stage['before_slew'], 4):>10} {figure(stage['slew'], 4):>7}")
        lines.append("")
    return lines


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def signoff_worst(path):
    found = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            found[CHECKS[fields[1]]] = float(fields[2])
    return found if set(found) == {"setup", "hold"} else None


def write_level(options):
    modes, corners = options.modes, options.corners
    compared = [tuple(case.split(".")) for case in options.compared]
    level = read_level(options.folder, modes, corners, compared)
    name = options.level
    lines = [f"{name} at the flow platform's library revision {OURS}", ""]
    lines += wrap(f"The routed database {options.database} is timed on sign-off's extraction in one session "
                  f"a mode and corner, at the flow platform's standard-cell library revision {OURS}, and at the "
                  f"kit's revision {THEIRS}, which sign-off reads, for the functional mode at the slow and "
                  f"fast corners and for every case that fails. Slack is in ns, capacitance in pF. Each limit "
                  f"column (slew, cap, fanout) gives the worst slack against the library's limit and the number "
                  f"of violators. The loop is the template loop of each lane, the worst setup slack into its "
                  f"template registers, and s/h is the worst setup and hold slack of the ports.")
    lines += ["", "Timing", ""] + table_head() + level_rows(name, level) + [""]
    lines += [run_time(name, level), ""]

    lines += [f"Port budgets at {OURS}, worst setup/hold slack", ""]
    lines += wrap("A group holds the ports whose names share their first word and whose paths share a clock. "
                  "The output budgets count from the folded clock arrival for setup, as sign-off's do. Their hold "
                  "is not folded, so it counts from the reference register's early arrival and reads lower than "
                  "sign-off's.") + [""]
    for mode in modes:
        keys = sorted({key for (case_mode, _), facts in level["platform"].items() if case_mode == mode
                       for key in facts["port"]})
        lines.append(f"{mode:10} {'':14} {'clock':9}" + "".join(f" {corner:>15}" for corner in corners))
        for key in keys:
            cells = [pair(*level["platform"][(mode, corner)]["port"].get(key, (None, None))) for corner in corners]
            lines.append(f"{key[0]:10} {key[1]:14} {key[2]:9}" + "".join(f" {cell:>15}" for cell in cells))
        lines.append("")

    lines += [f"Against sign-off's own run, worst setup/hold slack at {THEIRS}", ""]
    lines.append(f"{'mode':10} {'corner':6} {'this flow':>15} {'sign-off':>15} {'difference':>15}")
    for mode, corner in compared:
        ours = level["signoff"][(mode, corner)]["worst"]
        facts = options.signoff / "timing" / mode / options.signoff_corner[corner] / "sta.tsv"
        theirs = signoff_worst(facts)
        if theirs is None:
            lines.append(f"{mode:10} {corner:6} {pair(ours['setup'][0], ours['hold'][0]):>15}  no worst slack in {facts}")
            continue
        lines.append(f"{mode:10} {corner:6} {pair(ours['setup'][0], ours['hold'][0]):>15} "
                     f"{pair(theirs['setup'], theirs['hold']):>15} "
                     f"{pair(ours['setup'][0] - theirs['setup'], ours['hold'][0] - theirs['hold']):>15}")
    lines.append("")

    causes = []
    for (mode, corner), facts in level["platform"].items():
        if facts["path"]:
            causes += explain(mode, corner, facts, level["signoff"][(mode, corner)])
    lines += ["Failing paths", ""]
    lines += causes if causes else [f"No endpoint fails setup or hold at {OURS}.", ""]
    (options.folder / "summary.txt").write_text("\n".join(lines))
    print("\n".join(lines))


def write_levels(options):
    modes, corners = options.modes, options.corners
    compared = [tuple(case.split(".")) for case in options.compared]
    rows = []
    times = []
    margins = []
    failing = []
    for entry in options.levels:
        name, _, folder = entry.partition("=")
        level = read_level(Path(folder), modes, corners, compared)
        rows += level_rows(name, level)
        times.append(run_time(name, level))
        for check in CHECKS.values():
            value, case = min((facts["worst"][check][0], case) for case, facts in level["platform"].items())
            margins.append(f"{name:15} {check:6} {value:>7.3f}  {case[0]} at {case[1]}")
        for (mode, corner), facts in level["platform"].items():
            for check in CHECKS.values():
                value, count = facts["worst"][check]
                if count:
                    before = level["signoff"][(mode, corner)]["worst"][check][0]
                    failing.append(f"{name:15} {mode:10} {corner:6} {check:6} {count:>5} {value:>7.3f} {before:>7.3f}")
    lines = [f"Levels at the flow platform's library revision {OURS}", ""]
    lines += wrap(f"Every level's routed database is timed on sign-off's extraction at the flow platform's "
                  f"standard-cell library revision {OURS}, with the kit's revision {THEIRS}, which sign-off reads, "
                  "beside it for the functional mode at the slow and fast corners and for every case that "
                  "fails. Slack is in ns, capacitance in pF. The columns are those of each level's summary, "
                  "which also holds the port budgets by group and the causes of the failing paths.")
    lines += ["", "Timing", ""] + table_head() + rows + [""]
    lines += times + [""]
    lines += [f"Margin kept at {OURS}", "", f"{'level':15} {'check':6} {'slack':>7}  case"] + margins + [""]
    lines += [f"Failing at {OURS}", ""]
    if failing:
        lines += [f"{'level':15} {'mode':10} {'corner':6} {'check':6} {'ends':>5} {OURS:>7} {THEIRS:>7}"]
        lines += failing
    else:
        lines.append(f"No level fails setup or hold at {OURS}.")
    lines.append("")
    options.output.write_text("\n".join(lines))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    cases = argparse.ArgumentParser(add_help=False)
    cases.add_argument("--modes", nargs="+", required=True)
    cases.add_argument("--corners", nargs="+", required=True)
    cases.add_argument("--compared", nargs="+", required=True, help=f"cases timed at {THEIRS} too, as MODE.CORNER")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level", parents=[cases], help="summary of one level")
    one.add_argument("level")
    one.add_argument("folder", type=Path)
    one.add_argument("--database", required=True)
    one.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the level")
    one.add_argument("--signoff-corner", nargs="+", required=True, help="sign-off's name of each corner, as CORNER=NAME")
    every = commands.add_parser("levels", parents=[cases], help="summary across levels")
    every.add_argument("levels", nargs="+", help="LEVEL=FOLDER")
    every.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()
    if options.command == "level":
        options.signoff_corner = dict(entry.split("=", 1) for entry in options.signoff_corner)
        write_level(options)
    else:
        write_levels(options)


if __name__ == "__main__":
    main()
