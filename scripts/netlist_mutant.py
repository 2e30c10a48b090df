# Netlist mutants for the checks' self-tests

import argparse
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="hermippe")
parser.add_argument("--mutant", required=True, choices=["break", "swap", "bypass", "unreset"])
parser.add_argument("--order", help="chain order written by the scan trace")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--port", default="corrected0_sample[0]")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()
netlist = Netlist(options.netlist, options.top)


# Reconnect one pin of one instance in the Verilog text
def reconnect(cell, pin, net):
    global text
    start = re.search(rf"\s(\\{re.escape(cell)} |{re.escape(cell)}\s)\s*\(", text)
    if not start:
        sys.exit(f"no instance {cell}")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    written = f"\\{net} " if re.search(r"[^\w]", net) and not re.fullmatch(r"\w+\[\d+\]|\d+'b\d", net) else net
    changed, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", lambda _: f".{pin}({written})", statement)
    if count != 1:
        sys.exit(f"no pin {pin} on {cell}")
    text = text[:start.end()] + changed + text[end:]
    print(f"Connected {cell}/{pin} to {net}")


def chain_members(chain):
    members = []
    current = None
    with open(options.order) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == chain:
                members.append(line.strip())
    return members


# Cut the chain in the middle
if options.mutant == "break":
    members = chain_members(options.chain)
    reconnect(members[len(members) // 2], "SCD", "1'b0")

# Exchange two flip-flops of the chain, which keeps its length
if options.mutant == "swap":
    members = chain_members(options.chain)
    first, second = len(members) // 4, len(members) // 2
    a, b = members[first], members[second]
    a_in, b_in = netlist.cells[a][1]["SCD"][0], netlist.cells[b][1]["SCD"][0]
    a_out, b_out = netlist.cells[a][1]["Q"][0], netlist.cells[b][1]["Q"][0]
    reconnect(a, "SCD", b_in)
    reconnect(b, "SCD", a_in)
    reconnect(members[first + 1], "SCD", b_out)
    reconnect(members[second + 1], "SCD", a_out)

# Take scan_en off the core reset synchronizer's bypass
if options.mutant == "bypass":
    released = netlist.resolve("u_core_reset.second_stage")
    for cell, pin in netlist.loads[released]:
        if re.match(r"sg13g2_(or|nor|nand|a21o|o21)", netlist.cells[cell][0]):
            others = [other for other in netlist.cells[cell][1] if other not in (pin, "X", "Y")]
            reconnect(cell, others[0], "1'b0")
            break
    else:
        sys.exit("no bypass gate on u_core_reset.second_stage")

# Tie off the reset of the register behind one output port and let it hold
# its value, since the port registers load zeros at the clock edges in reset
if options.mutant == "unreset":
    net = netlist.resolve(options.port)
    while net in netlist.driver:
        cell, pin = netlist.driver[net]
        if pin == "Q":
            reconnect(cell, "RESET_B", "1'b1")
            reconnect(cell, "D", netlist.cells[cell][1]["Q"][0])
            break
        net = netlist.pin_net(cell, "A")
    else:
        sys.exit(f"no register behind {options.port}")

with open(options.output, "w") as handle:
    handle.write(text)
print(f"Wrote {options.output}")
