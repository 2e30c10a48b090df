#!/usr/bin/env python3
"""Global route against the routed layout, worst slack by path group and each lane's template loop"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flow_vs_signoff import fail, read_flow  # noqa: E402
from wire_calibration import read_spef  # noqa: E402

LANES = (0, 1, 2, 3)


def read_loops(path, global_route):
    """Return the session's layout line, each lane's worst loop path with its nets, and the listed wires"""
    if not path.is_file():
        fail(f"no loop report {path}")
    layout = None
    loops = {}
    nets = {lane: [] for lane in LANES}
    wires = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if ended:
            fail(f"{path}: line after the end: {line}")
        if fields[0] == "layout" and len(fields) == 3:
            layout = fields[1:]
        elif fields[0] == "loop" and len(fields) == 8:
            slack, launch, capture, arrival = (float(value) for value in fields[2:6])
            loops[int(fields[1])] = {"slack": slack, "launch": launch, "capture": capture,
                                     "data": arrival - launch, "start": fields[6], "end": fields[7]}
        elif fields[0] == "net" and len(fields) == 3 and int(fields[1]) in nets:
            nets[int(fields[1])].append(fields[2].replace("\\", ""))
        elif fields[0] == "wire" and len(fields) == 5 and fields[2] in ("clock", "signal"):
            name = fields[1].replace("\\", "")
            wires[name] = (fields[2], float(fields[3]) if fields[3] else 0.0, float(fields[4]) if fields[4] else 0.0)
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}: unread line: {line}")
    if not ended:
        fail(f"{path} stops before its end")
    if layout is None:
        fail(f"{path} names no layout")
    for lane in LANES:
        if lane not in loops or not nets[lane]:
            fail(f"{path} has no loop of lane {lane}")
    if global_route and not wires:
        fail(f"{path} lists no wires of the global route")
    return layout, loops, nets, wires


def read_groups(listing):
    """Return the worst slack of each group by check, from a list of one corner's reports"""
    if not listing.is_file():
        fail(f"no list of group reports {listing}")
    worst = {}
    for line in listing.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("setup", "hold"):
            fail(f"{listing}: unread line: {line}")
        report = listing.parent / fields[2]
        if not report.is_file():
            fail(f"no group report {report}")
        header = report.read_text().splitlines()[1:2]
        if (fields[1] == "hold") != bool(header and "hold" in header[0]):
            fail(f"{report} does not hold the {fields[1]} check")
        worst[(fields[0], fields[1])] = read_flow(report)[2]
    if not worst:
        fail(f"{listing} names no report")
    return worst


def ratio(wires, estimate, routed, pick):
    """Routed over estimated capacitance, summed over the picked nets that both sides hold"""
    names = [name for name, wire in wires.items() if pick(wire) and name in estimate and name in routed]
    estimated = sum(estimate[name][0] for name in names)
    if not names or estimated <= 0:
        return 0, 0.0
    return len(names), sum(routed[name][0] for name in names) / estimated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("global_route", type=Path, help="folder of the global route's loop session")
    parser.add_argument("routed", type=Path, help="folder of the routed layout's loop session")
    parser.add_argument("--global-groups", type=Path, required=True, help="list of the global route's group reports")
    parser.add_argument("--routed-groups", type=Path, required=True, help="list of the routed layout's group reports")
    parser.add_argument("--routed-wires", type=Path, required=True, help="the routed layout's extraction, slow corner")
    parser.add_argument("--design", required=True, help="design name of the SPEF files")
    parser.add_argument("--late-slack", type=float, default=1.0, help="slack below which a net counts as late, ns")
    parser.add_argument("--late-length", type=float, default=200.0, help="guide length from which a net counts as long, um")
    options = parser.parse_args()

    global_layout, global_loops, global_nets, wires = read_loops(options.global_route / "loops.txt", True)
    routed_layout, routed_loops, _, _ = read_loops(options.routed / "loops.txt", False)
    global_groups = read_groups(options.global_groups)
    routed_groups = read_groups(options.routed_groups)
    timed, _ = read_spef(options.global_route / f"{options.design}.slow.spef")
    estimate, _ = read_spef(options.global_route / f"{options.design}.estimate.spef")
    routed, _ = read_spef(options.routed_wires)

    print(f"Global route: {global_layout[0]}, {global_layout[1]} wires")
    print(f"Routed: {routed_layout[0]}, {routed_layout[1]} wires")

    # Compare the worst slack of every group
    largest = (0.0, None)
    for key in sorted(routed_groups, key=lambda key: (key[0], key[1] != "setup")):
        if key not in global_groups:
            fail(f"the global route has no {key[1]} report at the {key[0]} corner")
        flow, final = global_groups[key], routed_groups[key]
        for group in sorted(set(flow) | set(final)):
            if group not in flow or group not in final:
                side = "global route" if group not in flow else "routed layout"
                fail(f"the {side} has no {key[1]} endpoint of group {group} at the {key[0]} corner")
        print(f"\nWorst {key[1]} slack by path group, {key[0]} corner, ns")
        print(f"{'group':30} {'global':>8} {'routed':>8} {'routed-global':>14}")
        for group in sorted(final, key=final.get):
            offset = final[group] - flow[group]
            print(f"{group:30} {flow[group]:8.3f} {final[group]:8.3f} {offset:+14.3f}")
            if abs(offset) > abs(largest[0]):
                largest = (offset, f"{key[1]}, {key[0]}, {group}")
    print(f"\nlargest offset {largest[0]:+.3f} ns ({largest[1]})")

    # Split each lane's loop into its clock arrivals and data path
    print("\nTemplate loops, slow corner, ns (routed less global)")
    print(f"{'lane':4} {'global':>8} {'routed':>8} {'offset':>8} {'launch':>8} {'capture':>8} {'data':>8}")
    for lane in LANES:
        flow, final = global_loops[lane], routed_loops[lane]
        print(f"{lane:4} {flow['slack']:8.3f} {final['slack']:8.3f} {final['slack'] - flow['slack']:+8.3f} "
              f"{final['launch'] - flow['launch']:+8.3f} {final['capture'] - flow['capture']:+8.3f} "
              f"{final['data'] - flow['data']:+8.3f}")
    for lane in LANES:
        print(f"\nLane {lane} loop on the global route: {global_loops[lane]['start']} -> {global_loops[lane]['end']}")
        print(f"  {'net':44} {'global fF':>10} {'routed fF':>10} {'ratio':>6}")
        for name in global_nets[lane]:
            if name not in timed:
                fail(f"the global route's wires have no net {name}")
            if name not in routed:
                print(f"  {name:44} {timed[name][0] * 1e3:10.2f} {'gone':>10}")
                continue
            flow_c, final_c = timed[name][0] * 1e3, routed[name][0] * 1e3
            if abs(final_c - flow_c) >= 5.0:
                print(f"  {name:44} {flow_c:10.2f} {final_c:10.2f} {final_c / flow_c:6.2f}")

    # Give the forecast's factors that this layout implies
    clocks = ratio(wires, estimate, routed, lambda wire: wire[0] == "clock")
    late = ratio(wires, estimate, routed, lambda wire: wire[0] == "signal" and wire[1] >= options.late_length
                 and wire[2] < options.late_slack)
    print("\nRouted over estimated wire capacitance, plain estimate")
    print(f"clock nets: {clocks[1]:.3f} over {clocks[0]} nets")
    print(f"long late nets (guides from {options.late_length:g} um, slack below {options.late_slack:g} ns): "
          f"{late[1]:.3f} over {late[0]} nets")
    if not clocks[0] or not late[0]:
        fail("no clock net or no long late net pairs with the extraction")


if __name__ == "__main__":
    main()
