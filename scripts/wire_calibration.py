#!/usr/bin/env python3
"""Fit the global route's layer values to sign-off's extraction of the routed design"""

import argparse
import sys
from pathlib import Path

import numpy


UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    """Return each net's total capacitance in pF and summed resistance in ohm, and the capacitance unit"""
    if not path.is_file():
        fail(f"no SPEF {path}")
    names = {}
    nets = {}
    units = {}
    net = None
    in_resistors = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path}: unread unit: {line.strip()}")
                units[fields[0]] = float(fields[1]) * UNITS[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if "*C_UNIT" not in units or "*R_UNIT" not in units:
                    fail(f"{path} gives no units before its first net")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = [float(fields[2]) * units["*C_UNIT"], 0.0]
                nets[name] = net
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_resistors = False
                if line.startswith("*END"):
                    net = None
            elif in_resistors and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unread resistor: {line.strip()}")
                net[1] += float(fields[3]) * units["*R_UNIT"]
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if not nets:
        fail(f"{path} holds no net")
    return nets, units["*C_UNIT"]


def read_probes(folder):
    listing = folder / "probes.txt"
    if not listing.is_file():
        fail(f"no list of estimates {listing}")
    probes = {"stage": [], "layer": [], "cut": []}
    for line in listing.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in probes:
            fail(f"{listing}: unread line: {line}")
        probes[fields[0]].append((fields[1], folder / fields[2]))
    if len(probes["stage"]) != 1 or not probes["layer"]:
        fail(f"{listing} lacks the stage's estimate or a layer probe")
    return probes


def fit(columns, target):
    """Least squares with every value held at 0 or above"""
    free = list(range(columns.shape[1]))
    while True:
        values, *_ = numpy.linalg.lstsq(columns[:, free], target, rcond=None)
        if (values > 0).all():
            result = numpy.zeros(columns.shape[1])
            result[free] = values
            return result
        free = [index for index, value in zip(free, values) if value > 0]
        if not free:
            fail("no value fits the extraction")


def agreement(estimate, reference):
    """Total ratio, median and 10th and 90th percentile ratios, over all nets and over the largest tenth"""
    loaded = reference > 0
    ratios = estimate[loaded] / reference[loaded]
    large = reference >= numpy.percentile(reference, 90)
    large_ratios = estimate[large] / reference[large]
    return [estimate.sum() / reference.sum(), *numpy.percentile(ratios, [50, 10, 90]),
            estimate[large].sum() / reference[large].sum(), *numpy.percentile(large_ratios, [50, 10, 90])]


VALUES = """# Global-route wire values of the low-power level
# Written by scripts/wire_calibration.py from %(source)s; refresh with make lp-wire-values

# Resistance in kohm and capacitance in pF per um of each layer, fitted at the typical corner
set wire_layer_values {
%(layers)s
}

# Resistance in kohm of each cut
set wire_cut_values {
%(cuts)s
}
"""


def write_values(path, layers, cuts, capacitance, resistance, source):
    layer_lines = [f"    {layer} {{{resistance[index] / 1e3:.6g} {capacitance[index]:.6g}}}"
                   for index, layer in enumerate(layers)]
    cut_lines = [f"    {cut} {resistance[len(layers) + index] / 1e3:.6g}" for index, cut in enumerate(cuts)]
    path.write_text(VALUES % {"source": source, "layers": "\n".join(layer_lines), "cuts": "\n".join(cut_lines)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("probes", type=Path, help="folder of the estimates that scripts/wire_calibration.tcl wrote")
    parser.add_argument("reference", type=Path, help="sign-off's extraction of the routed design, typical corner")
    parser.add_argument("--output", type=Path, required=True, help="values file to write")
    parser.add_argument("--source", required=True, help="the layouts fitted, as the values file names them")
    parser.add_argument("--least-match", type=float, default=0.99,
                        help="least share of the estimated nets that the extraction must hold")
    options = parser.parse_args()

    probes = read_probes(options.probes)
    print(f"Reading {options.reference}")
    reference, unit = read_spef(options.reference)
    if abs(unit - 1.0) > 1e-9:
        fail(f"{options.reference} has a capacitance unit of {unit:g} pF, not the typical corner's 1 pF")
    estimates = {}
    for kind in ("stage", "layer", "cut"):
        for name, path in probes[kind]:
            print(f"Reading {path}")
            estimates[name] = read_spef(path)[0]
    stage = estimates["stage"]
    for name, nets in estimates.items():
        if nets.keys() != stage.keys():
            fail(f"the estimate {name} holds other nets than the stage's")

    # Pair the nets by name
    names = sorted(set(stage) & set(reference))
    if len(names) < options.least_match * len(stage):
        fail(f"the extraction holds {len(names)} of the {len(stage)} estimated nets, "
             f"fewer than {options.least_match:.0%}")
    print(f"{len(names)} nets paired, {len(stage) - len(names)} estimated alone, "
          f"{len(reference) - len(names)} extracted alone")
    layers = [name for name, path in probes["layer"]]
    cuts = [name for name, path in probes["cut"]]
    lengths = numpy.array([[estimates[layer][net][0] * 1e3 for layer in layers] for net in names])
    counts = numpy.array([[estimates[layer][net][1] for layer in layers]
                          + [estimates[cut][net][1] / 1e3 for cut in cuts] for net in names])
    capacitance = numpy.array([reference[net][0] for net in names])
    resistance = numpy.array([reference[net][1] for net in names])

    # Fit each layer's capacitance and resistance per um and each cut's resistance
    capacitance_values = fit(lengths, capacitance)
    resistance_values = fit(counts, resistance)
    for name, value in zip(layers + cuts, list(capacitance_values) + list(resistance_values)):
        if value <= 0:
            fail(f"the fit leaves no value on {name}")
    print(f"\n{'layer':8} {'ohm/um':>8} {'fF/um':>7}")
    for index, layer in enumerate(layers):
        print(f"{layer:8} {resistance_values[index]:8.4f} {capacitance_values[index] * 1e3:7.4f}")
    print(f"\n{'cut':8} {'ohm':>8}")
    for index, cut in enumerate(cuts):
        print(f"{cut:8} {resistance_values[len(layers) + index]:8.3f}")

    # Compare each net with the extraction before and after the fit
    rows = [("capacitance, stage", numpy.array([stage[net][0] for net in names]), capacitance),
            ("capacitance, fitted", lengths @ capacitance_values, capacitance),
            ("resistance, stage", numpy.array([stage[net][1] for net in names]), resistance),
            ("resistance, fitted", counts @ resistance_values, resistance)]
    print("\nEstimate over extraction, by net")
    print(f"{'':20} {'all nets':>32}   {'largest tenth':>32}")
    print(f"{'':20} {'total':>7} {'median':>7} {'10%':>7} {'90%':>7}   {'total':>7} {'median':>7} {'10%':>7} {'90%':>7}")
    for label, estimate, extracted in rows:
        figures = agreement(estimate, extracted)
        print(f"{label:20} " + " ".join(f"{value:7.3f}" for value in figures[:4]) + "   "
              + " ".join(f"{value:7.3f}" for value in figures[4:]))

    write_values(options.output, layers, cuts, capacitance_values, resistance_values, options.source)
    print(f"\nWrote {options.output}")


if __name__ == "__main__":
    main()
