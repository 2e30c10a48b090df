# Spare gates and tied mask bits

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist

SPARE_NAME = re.compile(r"spare_lane(\d)_\d+$")
ERROR_SIGN = re.compile(r"lane\[(\d)\]\.u_engine\.error\[15\]$")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def kind(master):
    return re.sub(r"^sg13g2_", "", master)


def main():
    parser = argparse.ArgumentParser(description="Count free spare gates and the tie nets of the guard's mask bits 15")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hermippe")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)

    # Count the spares whose output drives nothing
    free = Counter()
    total = Counter()
    for name, (master, pins) in netlist.cells.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        lane = int(match[1])
        total[lane] += 1
        outputs = [pin for pin in pins if pin in ("X", "Y")]
        if len(outputs) != 1 and any(pin in ("X", "Y") for pin in pins):
            sys.exit(f"spare_count: {name} has {len(outputs)} outputs")
        driven = [netlist.pin_net(name, pin) for pin in outputs]
        if not driven or not any(driven) or not netlist.loads.get(driven[0]):
            free[(lane, kind(master))] += 1
    if not total:
        sys.exit(f"spare_count: no spare gate in {arguments.netlist}")
    lanes = sorted(total)
    kinds = sorted({kind_name for _, kind_name in free})
    rows = [[kind_name] + [free[(lane, kind_name)] for lane in lanes] for kind_name in kinds]
    rows.append(["free"] + [sum(free[(lane, kind_name)] for kind_name in kinds) for lane in lanes])
    rows.append(["placed"] + [total[lane] for lane in lanes])
    lines = table(["Spare"] + [f"Lane {lane}" for lane in lanes], rows)

    # Find the tie cells on the guard's gates that read d[15]
    readers_of_sign = defaultdict(set)
    for net, loads in netlist.loads.items():
        match = ERROR_SIGN.match(net)
        if match:
            for cell, _ in loads:
                readers_of_sign[cell].add(int(match[1]))
    ties = []
    for net, (cell, pin) in netlist.driver.items():
        master = netlist.cells[cell][0]
        if not master.startswith("sg13g2_tie"):
            continue
        loads = netlist.loads.get(net, [])
        gates = [(reader, reader_pin) for reader, reader_pin in loads if reader in readers_of_sign]
        if not gates:
            continue
        if len(gates) != len(loads):
            sys.exit(f"spare_count: tie net {net} also feeds gates that do not read d[15]")
        value = "1" if pin == "L_HI" else "0"
        for reader, reader_pin in sorted(gates):
            lane = min(readers_of_sign[reader])
            ties.append([cell, value, net, lane, f"{kind(netlist.cells[reader][0])} {reader_pin}", reader])
    if not ties:
        sys.exit(f"spare_count: no tie net feeds a gate on d[15] in {arguments.netlist}")
    lines += [""]
    lines += table(["Tie cell", "Holds", "Net", "Lane", "Read by", "Gate"], sorted(ties, key=lambda row: (row[3], row[2], row[5])))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_count: {sum(free.values())} free spares of {sum(total.values())}, "
          f"{len({row[0] for row in ties})} tie cells on {len(ties)} gate pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
