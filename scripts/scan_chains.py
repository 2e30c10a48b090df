# Scan chain trace

import argparse
import re
import sys

from netlist import Netlist

chain_clocks = ["clk"] * 7 + ["link_clk"]
scan_flop = re.compile(r"sg13g2_sdfrbp")
clock_gate = re.compile(r"sg13g2_slgcp")
buffer = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
inverter = re.compile(r"sg13g2_inv")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# Follow a net forward through buffers and inverters
def reach(netlist, net):
    found = [(net, 0)]
    position = 0
    while position < len(found):
        current, parity = found[position]
        position += 1
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.cells[cell][0]
            if pin == "A" and buffer.match(master):
                found.append((netlist.pin_net(cell, "X"), parity))
            elif pin == "A" and inverter.match(master):
                found.append((netlist.pin_net(cell, "Y"), parity ^ 1))
    return found


# Follow a net back through buffers, inverters and clock gates
def source(netlist, net, through_gates):
    while net in netlist.driver:
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if buffer.match(master) or inverter.match(master):
            net = netlist.pin_net(cell, "A")
        elif through_gates and clock_gate.match(master):
            net = netlist.pin_net(cell, "CLK")
        else:
            return f"{cell}/{pin}"
    return net


# Trace each chain from scan_in through SCD and Q to scan_out
def trace(netlist, flops, label):
    chains = []
    owner = {}
    for chain in range(len(chain_clocks)):
        end = netlist.resolve(f"scan_out[{chain}]")
        net = netlist.resolve(f"scan_in[{chain}]")
        members = []
        parity = 0
        while True:
            found = reach(netlist, net)
            steps = [(cell, hop) for current, hop in found for cell, pin in netlist.loads.get(current, [])
                     if pin == "SCD" and cell in flops]
            at_end = [hop for current, hop in found if current == end]
            if len(steps) + len(at_end) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                fail(f"{label} chain {chain}: after {where} the chain reaches {len(steps)} flip-flops"
                     f"{' and scan_out' if at_end else ''}")
                break
            if at_end:
                parity ^= at_end[0]
                break
            cell, hop = steps[0]
            if cell in owner:
                fail(f"{label} chain {chain}: {cell} is already on chain {owner[cell]}")
                break
            owner[cell] = chain
            members.append(cell)
            parity ^= hop
            net = netlist.pin_net(cell, "Q")
        chains.append((members, parity))
    missing = sorted(flops - set(owner))
    if missing:
        fail(f"{label}: {len(missing)} scan flip-flops are on no chain, first {missing[0]}")
    return chains


def scan_cells(netlist, pattern):
    return {name for name, (master, _) in netlist.cells.items() if pattern.match(master)}


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="hermippe")
parser.add_argument("--reference", help="stitched layout (DEF) whose chain order the netlist must keep")
parser.add_argument("--arguments", required=True, help="simulator plusargs to write")
parser.add_argument("--order", required=True, help="chain order to write")
options = parser.parse_args()

# Trace the netlist
print(f"Reading {options.netlist}")
netlist = Netlist(options.netlist, options.top)
flops = scan_cells(netlist, scan_flop)
gates = scan_cells(netlist, clock_gate)
print(f"Found {len(netlist.cells)} cells, {len(flops)} scan flip-flops and {len(gates)} clock gates")
chains = trace(netlist, flops, "netlist")
for chain, (members, parity) in enumerate(chains):
    print(f"Chain {chain} on {chain_clocks[chain]}: {len(members)} flip-flops{', inverting' if parity else ''}")

# Check the clock of every chain
for chain, (members, _) in enumerate(chains):
    wrong = [cell for cell in members if source(netlist, netlist.pin_net(cell, "CLK"), True) != chain_clocks[chain]]
    if wrong:
        fail(f"chain {chain}: {len(wrong)} flip-flops not clocked by {chain_clocks[chain]}, first {wrong[0]}")

# Check that scan_en reaches every flip-flop and clock gate
unreached = [cell for cell in sorted(flops | gates) if source(netlist, netlist.pin_net(cell, "SCE"), False) != "scan_en"]
if unreached:
    fail(f"{len(unreached)} scan flip-flops or clock gates have SCE not driven by scan_en, first {unreached[0]}")

# Compare the order with the stitched layout
if options.reference:
    print(f"Reading {options.reference}")
    reference = Netlist(options.reference, options.top)
    stitched = trace(reference, scan_cells(reference, scan_flop), "reference")
    for chain, ((members, _), (expected, _)) in enumerate(zip(chains, stitched)):
        if members == expected:
            print(f"Chain {chain} keeps the stitched order of {len(expected)} flip-flops")
            continue
        position = next((index for index, (cell, other) in enumerate(zip(members, expected)) if cell != other),
                        min(len(members), len(expected)))
        held = members[position] if position < len(members) else "the chain's end"
        wanted = expected[position] if position < len(expected) else "the chain's end"
        fail(f"chain {chain}: position {position} holds {held}, the stitched order has {wanted}")

# Write the chain lengths for the simulation and the order for the record
with open(options.arguments, "w") as handle:
    for chain, (members, parity) in enumerate(chains):
        handle.write(f"+length{chain}={len(members)} +invert{chain}={parity}\n")
with open(options.order, "w") as handle:
    for chain, (members, _) in enumerate(chains):
        handle.write(f"chain {chain} {chain_clocks[chain]} {len(members)}\n")
        handle.writelines(f"  {cell}\n" for cell in members)
print(f"Wrote {options.arguments} and {options.order}")

if failures:
    print(f"SCAN TRACE FAILED: {len(failures)} problems")
    sys.exit(1)
print(f"SCAN TRACE PASSED: {sum(len(members) for members, _ in chains)} flip-flops on {len(chains)} chains")
