#!/usr/bin/env python3
"""Flow against sign-off, worst slack by path group"""

import argparse
import json
import re
import sys
from pathlib import Path


CHECKS = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def group_of(pin):
    match = re.match(r"^lane\[(\d)\]\.u_engine\.templates", pin)
    if match:
        return f"lane {match.group(1)} template loop"
    match = re.match(r"^lane\[(\d)\]\.([a-z_]+)", pin)
    if match:
        return f"lane {match.group(1)} {match.group(2)}"
    match = re.match(r"^([a-z_]+)[.\[/]", pin)
    if match:
        return match.group(1)
    return "port " + re.sub(r"\[\d+\]$", "", pin)


def read_flow(path):
    if not path.is_file():
        fail(f"no flow report {path}")
    lines = path.read_text().splitlines()
    window = None
    corner = re.search(r", (\w+) corner,", lines[0]) if lines else None
    for line in lines[:3]:
        match = re.match(r"Groups within ([0-9.]+) ns of failing", line)
        if match:
            window = float(match.group(1))
    if window is None or corner is None or len(lines) < 3 or not lines[2].startswith("group"):
        fail(f"{path} has no group header")
    worst = {}
    for line in lines[3:]:
        match = re.match(r"^(.+?)\s+(-?[0-9]+\.[0-9]+)\s+\S.* -> \S+$", line)
        if not match:
            fail(f"{path}: unread line: {line}")
        worst[match.group(1).strip()] = float(match.group(2))
    if not worst:
        fail(f"{path} lists no group")
    return window, corner.group(1), worst


def read_signoff_checks(folder, mode, corner):
    facts = folder / "timing" / mode / corner / "sta.tsv"
    report = folder / "report.json"
    if not facts.is_file():
        fail(f"no sign-off timing facts {facts}")
    if not report.is_file():
        fail(f"no sign-off report {report}")
    worst = {"max": {}, "min": {}}
    totals = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] in worst:
            pin = fields[5].replace("\\", "")
            slack = float(fields[4])
            group = group_of(pin)
            worst[fields[1]][group] = min(worst[fields[1]].get(group, slack), slack)
        elif fields[0] == "worst" and fields[1] in worst:
            totals[fields[1]] = float(fields[2])

    # Check the facts against the report's figures of the same mode and corner
    figures = json.loads(report.read_text()).get("figures", {})
    for side, check in (("max", "setup"), ("min", "hold")):
        if not worst[side] or side not in totals:
            fail(f"{facts} has no {check} slacks")
        figure = f"{check}_slack_{mode}_{corner}_ns"
        if figure not in figures:
            fail(f"{report} has no figure {figure}")
        total = totals[side]
        if abs(figures[figure] - total) > 0.0005 or abs(min(worst[side].values()) - total) > 0.0005:
            fail(f"{facts} worst {total:.4f} ns disagrees with {figure} = {figures[figure]:.4f} ns")
    return worst, totals


def read_signoff(folder, mode, corner):
    return read_signoff_checks(folder, mode, corner)[0]["max"]


def read_facts(path):
    if not path.is_file():
        fail(f"no post-layout facts {path}")
    facts = {"worst": {}, "slacks": {"max": [], "min": []}, "loops": {}, "settles": {}}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            fail(f"{path}: line after the end: {line}")
        elif kind in ("mode", "corner", "database", "spef") and len(fields) == 2:
            facts[kind] = fields[1]
        elif kind == "basis" and len(fields) == 3:
            facts["basis"] = f"{fields[1]} library, revision {fields[2]}"
            facts["revision"] = fields[2]
        elif kind == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            facts["worst"][fields[1]] = float(fields[2])
        elif kind == "slack" and len(fields) == 5 and fields[1] in ("max", "min"):
            facts["slacks"][fields[1]].append((float(fields[2]), fields[3], fields[4]))
        elif kind == "loop" and len(fields) == 3:
            facts["loops"][int(fields[1])] = float(fields[2])
        elif kind == "settle" and len(fields) == 5:
            facts["settles"][int(fields[1])] = (float(fields[2]), float(fields[3]), fields[4])
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}: unread line: {line}")
    if not ended:
        fail(f"{path} stops before its end")
    for key in ("mode", "corner", "basis"):
        if key not in facts:
            fail(f"{path} names no {key}")
    for side in ("max", "min"):
        if side not in facts["worst"] or not facts["slacks"][side]:
            fail(f"{path} has no {CHECKS[side]} slacks")
    return facts


def worst_by_group(slacks):
    worst = {}
    for slack, endpoint, startpoint in slacks:
        group = group_of(endpoint.replace("\\", ""))
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, endpoint, startpoint)
    return worst


def write_groups(path, facts, level, window):
    with path.open("w") as report:
        print(f"Post-layout worst slack by path group of {level}, mode {facts['mode']}, "
              f"{facts['corner']} corner, {facts['basis']}", file=report)
        print(f"Groups within {window:.1f} ns of failing, worst endpoint of each", file=report)
        for side, check in CHECKS.items():
            worst = worst_by_group(facts["slacks"][side])
            near = sorted((item for item in worst.items() if item[1][0] < window), key=lambda item: item[1][0])
            print(f"\n{check}, worst {facts['worst'][side]:.3f} ns, {len(near)} groups", file=report)
            print(f"{'group':28} {'slack':>8}  startpoint -> endpoint", file=report)
            for group, (slack, endpoint, startpoint) in near:
                print(f"{group:28} {slack:8.3f}  {startpoint} -> {endpoint}", file=report)


def read_clock(path):
    if not path.is_file():
        fail(f"no clock report {path}")
    section = None
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^Section (.+)$", line)
        if match:
            section = match.group(1)
            continue
        match = re.search(r"clock pins, insertion delay .* skew (-?[0-9.]+) ns$", line)
        if match and section in ("registers on clk", "SRAM clock pins"):
            found[section] = float(match.group(1))
        match = re.match(r"^(PASS|FAIL) registers: skew [0-9.]+ ns against ([0-9.]+) ns$", line)
        if match:
            found["limit"] = float(match.group(2))
        match = re.match(r"^CLOCK REPORT (PASSED|FAILED)", line)
        if match:
            found["verdict"] = "PASS" if match.group(1) == "PASSED" else "FAIL"
    for key in ("registers on clk", "SRAM clock pins", "limit", "verdict"):
        if key not in found:
            fail(f"{path} has no line for {key}")
    return found


def compare_level(options):
    folder = options.flow_report
    corners = dict(pair.split("=", 1) for pair in options.corners)
    for corner in options.compare:
        if corner not in corners:
            fail(f"no sign-off name given for the {corner} corner")
    print(f"Reading {folder} and {options.signoff_folder}")
    facts = {}
    for mode in options.modes:
        for corner in corners:
            facts[mode, corner] = read_facts(folder / f"{mode}.{corner}" / "facts.tsv")
            if facts[mode, corner]["mode"] != mode or facts[mode, corner]["corner"] != corner:
                fail(f"{folder / f'{mode}.{corner}'} holds the facts of another session")
            write_groups(folder / f"{mode}.{corner}" / "groups.rpt", facts[mode, corner], options.level, options.window)
    bases = {each["basis"] for each in facts.values()}
    if len(bases) != 1:
        fail(f"the sessions of {options.level} differ in basis: {sorted(bases)}")
    basis = bases.pop()
    if options.revision and next(iter(facts.values()))["revision"] != options.revision:
        fail(f"{folder} is timed with the {basis}, not at revision {options.revision}")
    print(f"Timed with the {basis}")
    if ("func", "slow") not in facts:
        fail("the functional mode at the slow corner is not among the sessions")
    lanes = sorted(facts["func", "slow"]["loops"])
    for corner in corners:
        if not lanes or sorted(facts["func", corner]["loops"]) != lanes:
            fail(f"{folder / f'func.{corner}'} gives the template loop of lanes "
                 f"{sorted(facts['func', corner]['loops'])}, not {lanes}")
    if sorted(facts["func", "slow"]["settles"]) != lanes:
        fail(f"{folder / 'func.slow'} gives d settling of lanes {sorted(facts['func', 'slow']['settles'])}, not {lanes}")
    clocks = {corner: read_clock(folder / f"clock.{corner}.rpt") for corner in corners}
    problems = []

    # Tabulate every group that either side puts within the window
    widest = (0.0, "no group")
    rows = 0
    for mode in options.modes:
        for corner in options.compare:
            flow = facts[mode, corner]
            signoff, totals = read_signoff_checks(options.signoff_folder, mode, corners[corner])
            for side, check in CHECKS.items():
                ours = {group: value[0] for group, value in worst_by_group(flow["slacks"][side]).items()}
                theirs = signoff[side]
                groups = sorted({group for group, slack in ours.items() if slack < options.window}
                                | {group for group, slack in theirs.items() if slack < options.window},
                                key=lambda group: min(ours.get(group, options.window), theirs.get(group, options.window)))
                print(f"\n{mode}, {corner} ({corners[corner]}), {check}")
                print(f"{'group':28} {'post-layout':>11} {'sign-off':>9} {'difference':>10}")
                for group in groups + ["all endpoints"]:
                    if group == "all endpoints":
                        post, so = flow["worst"][side], totals[side]
                    else:
                        post, so = ours.get(group), theirs.get(group)
                    if post is None or so is None:
                        side_missing = "post-layout" if post is None else "sign-off"
                        problems.append(f"{mode} {corner} {check}: {side_missing} has no endpoint of group {group}")
                        post_text = "missing" if post is None else f"{post:.3f}"
                        so_text = "missing" if so is None else f"{so:.3f}"
                        print(f"{group:28} {post_text:>11} {so_text:>9} {'-':>10}")
                        continue
                    difference = post - so
                    rows += 1
                    if abs(difference) > widest[0]:
                        widest = (abs(difference), f"{mode}, {corner}, {check}, {group}")
                    print(f"{group:28} {post:11.3f} {so:9.3f} {difference:+10.3f}")
    largest = f"largest difference {widest[0]:.3f} ns ({widest[1]}) over {rows} rows"
    print(f"\n{largest}")
    if options.tolerance is not None and widest[0] > options.tolerance:
        problems.append(f"a group differs from sign-off by {widest[0]:.3f} ns, more than {options.tolerance:.3f} ns")

    # Judge each lane's d against its budget where the level is held to it, and take the clock reports' verdicts
    for lane, (settle, arrival, pin) in sorted(facts["func", "slow"]["settles"].items()):
        if settle > options.error_budget and options.error_held:
            problems.append(f"lane {lane}: d settles {settle:.3f} ns after its launch, budget {options.error_budget:.1f} ns")
    for corner, clock in clocks.items():
        if clock["verdict"] == "FAIL":
            problems.append(f"the clock report at the {corner} corner failed (clock.{corner}.rpt)")

    if options.summary:
        write_summary(options, facts, clocks, corners, largest, problems)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PASS" if options.tolerance is not None else "done")


def write_summary(options, facts, clocks, corners, largest, problems):
    first = next(iter(facts.values()))
    lanes = sorted(facts["func", "slow"]["loops"])
    with options.summary.open("w") as summary:
        print(f"Post-layout timing of {options.level}, {first['basis']}, "
              f"wires from {Path(first['spef']).parent}", file=summary)
        print("\nWorst slack (ns)", file=summary)
        print(f"{'mode':11} {'corner':6} {'setup':>7} {'hold':>7}", file=summary)
        for (mode, corner), each in facts.items():
            print(f"{mode:11} {corner:6} {each['worst']['max']:7.3f} {each['worst']['min']:7.3f}", file=summary)
        print("\nTemplate loop setup slack by lane (ns, func)", file=summary)
        print(f"{'lane':4} " + " ".join(f"{corner:>7}" for corner in corners), file=summary)
        for lane in lanes:
            print(f"{lane:4} " + " ".join(f"{facts['func', corner]['loops'][lane]:7.3f}" for corner in corners),
                  file=summary)
        held = "held to it" if options.error_held else "reported only"
        print(f"\nd settling by lane (func, slow corner, budget {options.error_budget:.1f} ns, {held})", file=summary)
        print(f"{'lane':4} {'settles':>7} {'arrival':>7} {'budget':>7}  latest bit", file=summary)
        for lane, (settle, arrival, pin) in sorted(facts["func", "slow"]["settles"].items()):
            verdict = "within" if settle <= options.error_budget else "over"
            print(f"{lane:4} {settle:7.3f} {arrival:7.3f} {verdict:>7}  {pin}", file=summary)
        print("\nClock skew of clk (ns)", file=summary)
        print(f"{'corner':6} {'registers':>9} {'limit':>6} {'SRAMs':>6}  report", file=summary)
        for corner, clock in clocks.items():
            print(f"{corner:6} {clock['registers on clk']:9.3f} {clock['limit']:6.3f} {clock['SRAM clock pins']:6.3f}  "
                  f"{clock['verdict']}", file=summary)
        tolerance = "none set" if options.tolerance is None else f"{options.tolerance:.3f} ns"
        print(f"\nFlow against sign-off, {' and '.join(options.compare)} corners, tolerance {tolerance}", file=summary)
        print(largest, file=summary)
        print("", file=summary)
        for problem in problems:
            print(f"FAIL: {problem}", file=summary)
        if not problems:
            print("PASS" if options.tolerance is not None else "done", file=summary)


# Worst setup slack by group of a session's endpoint slacks, at the flow's corner and the revision asked for
def read_session(path, mode, corner, revision):
    facts = read_facts(path)
    if (facts["mode"], facts["corner"]) != (mode, corner):
        fail(f"{path} holds {facts['mode']} at the {facts['corner']} corner, not {mode} at the {corner} corner")
    if revision is None or facts["revision"] != revision:
        fail(f"{path} is timed with the {facts['basis']}, not at revision {revision}")
    return {group: value[0] for group, value in worst_by_group(facts["slacks"]["max"]).items()}


def compare_report(options):
    reference = options.facts or options.signoff_folder
    if reference is None:
        fail("give a sign-off folder or a session's endpoint slacks (--facts)")
    print(f"Reading {options.flow_report} and {reference}")
    window, corner, flow = read_flow(options.flow_report)
    if options.facts:
        other = read_session(options.facts, options.mode, corner, options.revision)
        name, owner = f"at {options.revision}", f"the session at {options.revision}"
    else:
        other = read_signoff(options.signoff_folder, options.mode, options.corner)
        name, owner = "sign-off", "sign-off"

    # Tabulate every group that either side puts within the window
    groups = sorted(set(flow) | {group for group, slack in other.items() if slack < window},
                    key=lambda group: min(flow.get(group, window), other.get(group, window)))
    print(f"{'group':28} {'flow':>8} {name:>9} {'flow-ref':>8}")
    widest = 0.0
    for group in groups:
        if group not in other:
            fail(f"{owner} has no endpoint of group {group}")
        so_slack = other[group]
        if group in flow:
            difference = flow[group] - so_slack
            flow_text = f"{flow[group]:8.3f}"
        else:
            difference = window - so_slack
            flow_text = f"{'>' + format(window, '.1f'):>8}"
        widest = max(widest, abs(difference))
        print(f"{group:28} {flow_text} {so_slack:9.3f} {difference:+8.3f}")
    print(f"{len(groups)} groups, largest difference {widest:.3f} ns")

    if options.tolerance is not None and widest > options.tolerance:
        fail(f"a group differs by {widest:.3f} ns, more than {options.tolerance:.3f} ns")
    print("PASS" if options.tolerance is not None else "done")


# Offset of the flow's worst slack from sign-off's, by group, corner and check
def read_index(path):
    if not path.is_file():
        fail(f"no list of flow reports {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Reports of "):
        fail(f"{path} has no report header")
    reports = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in CHECKS.values():
            fail(f"{path}: unread line: {line}")
        reports.append((fields[0], fields[1], path.parent / fields[2]))
    if not reports:
        fail(f"{path} lists no report")
    return lines[0], reports


def port_groups(folder, mode, corner):
    """Groups whose endpoints are output ports in sign-off's facts, and the worst slack of the
    endpoints whose worst path starts at each input port"""
    outputs = set()
    inputs = {"max": {}, "min": {}}
    for line in (folder / "timing" / mode / corner / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{folder / 'timing' / mode / corner / 'sta.tsv'}: unread line: {line}")
        if "/" not in fields[5]:
            outputs.add(group_of(fields[5].replace("\\", "")))
        if fields[1] in inputs and "/" not in fields[6]:
            group = "from port " + re.sub(r"\[\d+\]$", "", fields[6])
            slack = float(fields[4])
            inputs[fields[1]][group] = min(inputs[fields[1]].get(group, slack), slack)
    return outputs, inputs


def compare_offsets(options):
    corners = dict(pair.split("=", 1) for pair in options.corners)
    header, reports = read_index(options.flow_report)
    print(f"Reading {options.flow_report} and {options.signoff_folder}")
    print(header)
    sides = {check: side for side, check in CHECKS.items()}
    rows = []
    outputs = set()
    for corner, check, path in reports:
        if corner not in corners:
            fail(f"no sign-off name given for the {corner} corner")
        window, named, flow = read_flow(path)
        if named != corner:
            fail(f"{path} holds the {named} corner, not the {corner} corner")
        marker = "of failing hold," if check == "hold" else "of failing,"
        if marker not in path.read_text().splitlines()[1]:
            fail(f"{path} does not hold the {check} check")
        if window < options.window:
            fail(f"{path} lists groups within {window} ns, less than the {options.window} ns compared")
        print(path.read_text().splitlines()[0])
        signoff, totals = read_signoff_checks(options.signoff_folder, options.mode, corners[corner])
        ports, inputs = port_groups(options.signoff_folder, options.mode, corners[corner])
        theirs = {**signoff[sides[check]], **inputs[sides[check]]}
        outputs |= ports

        # Tabulate every group that either side puts within the window
        groups = sorted({group for group, slack in flow.items() if slack < options.window}
                        | {group for group, slack in theirs.items() if slack < options.window},
                        key=lambda group: min(flow.get(group, window), theirs.get(group, window)))
        print(f"\n{options.mode}, {corner} ({corners[corner]}), {check}")
        print(f"{'group':28} {'flow':>8} {'sign-off':>9} {'offset':>8}")
        for group in groups + ["all endpoints"]:
            if group == "all endpoints":
                ours, so = min(flow.values()), totals[sides[check]]
            else:
                if group not in flow:
                    fail(f"{path} has no endpoint of group {group}")
                if group not in theirs:
                    fail(f"sign-off has no {check} endpoint of group {group} at the {corner} corner")
                ours, so = flow[group], theirs[group]
            rows.append((check, corner, group, ours - so))
            print(f"{group:28} {ours:8.3f} {so:9.3f} {ours - so:+8.3f}")

    # Give the largest offset by check and corner, and how much more slack the flow reads than sign-off,
    # with the ports apart, since their budgets count from a reference register
    def kind(group):
        if group.startswith("from port "):
            return "input ports"
        return "output ports" if group in outputs else "register groups"
    kinds = ("register groups", "input ports", "output ports")
    print(f"\nOffset from sign-off, groups within {options.window:.1f} ns")
    print(f"{'':13} " + "   ".join(f"{name:>19}" for name in kinds))
    print(f"{'check':6} {'corner':6} " + "   ".join(f"{'largest':>9} {'flow over':>9}" for name in kinds))
    for check in CHECKS.values():
        for corner in dict.fromkeys(corner for corner, each, path in reports if each == check):
            figures = []
            for name in kinds:
                chosen = [row[3] for row in rows if row[:2] == (check, corner) and row[2] != "all endpoints"
                          and kind(row[2]) == name]
                if chosen:
                    figures.append(f"{max(abs(value) for value in chosen):9.3f} {max(0.0, max(chosen)):9.3f}")
                else:
                    figures.append(f"{'-':>9} {'-':>9}")
            print(f"{check:6} {corner:6} " + "   ".join(figures))
    widest = max(rows, key=lambda row: abs(row[3]))
    widest = (abs(widest[3]), f"{widest[0]}, {widest[1]}, {widest[2]}")
    print(f"largest offset {widest[0]:.3f} ns ({widest[1]}) over {len(rows)} rows")
    if options.tolerance is not None and widest[0] > options.tolerance:
        fail(f"a group is offset from sign-off by {widest[0]:.3f} ns, more than {options.tolerance:.3f} ns")
    print("PASS" if options.tolerance is not None else "done")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_report", type=Path,
                        help="report of worst slack by path group, or with --post-layout a level's post-layout folder")
    parser.add_argument("signoff_folder", type=Path, nargs="?", help="sign-off output folder of the level")
    parser.add_argument("--facts", type=Path,
                        help="compare the flow's report with this session's endpoint slacks in place of sign-off's")
    parser.add_argument("--revision", help="standard-cell library revision that the sessions or the session of --facts "
                                           "must have")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--tolerance", type=float, help="fail where a group differs by more, in ns")
    parser.add_argument("--post-layout", action="store_true",
                        help="compare setup and hold of every mode and corner from the level's post-layout sessions")
    parser.add_argument("--level", default="level", help="name of the level in the reports")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    parser.add_argument("--corners", nargs="+", metavar="CORNER=SIGNOFF_CORNER",
                        default=["slow=slow_1p08V_125C", "typ=typ_1p20V_25C", "fast=fast_1p32V_m40C"],
                        help="corners of the sessions with sign-off's name of each")
    parser.add_argument("--compare", nargs="+", default=["slow", "fast"], help="corners to compare with sign-off")
    parser.add_argument("--window", type=float, default=3.0, help="take the groups within this many ns of failing")
    parser.add_argument("--error-budget", type=float, default=4.0, help="latest settling of each lane's d, in ns")
    parser.add_argument("--error-held", action="store_true", help="fail where a lane's d settles after its budget")
    parser.add_argument("--summary", type=Path, help="write the level's summary here")
    parser.add_argument("--offsets", action="store_true",
                        help="compare the flow's reports that the given list names, setup and hold by corner, "
                             "with sign-off")
    options = parser.parse_args()
    if options.offsets:
        if options.signoff_folder is None:
            parser.error("--offsets needs the sign-off folder")
        compare_offsets(options)
    elif options.post_layout:
        if options.signoff_folder is None:
            parser.error("--post-layout needs the sign-off folder")
        compare_level(options)
    else:
        compare_report(options)


if __name__ == "__main__":
    main()
