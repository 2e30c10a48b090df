#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report for the runs record."""

import argparse
import json
import re
import sys

FIGURES = [
    "bench_latency_cycles", "bench_frame_cycles", "bench_dac_return_ns", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent", "synth_cells", "die_area_um2", "placed_cells", "cell_area_um2",
    "router_violations", "power_mw", "ir_drop_pct", "drc_violations", "setup_slack_ns", "hold_slack_ns",
    "clock_skew_ns", "port_skew_ns", "eco_cells", "cells_added", "cells_moved", "cells_removed", "cells_resized",
    "nets_rerouted",
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the run's name in the runs record")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--log", required=True, help="the run's printed log, whose check lines are kept")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    report = json.load(open(arguments.report))
    lines = [line.rstrip("\n") for line in open(arguments.log)]
    kept = [line for line in lines if line[:6] in ("PASS  ", "FAIL  ", "N/A   ", "ERROR ")
            or line.startswith("        fail ") or line.startswith("SIGNOFF ")]

    # Name the lock folder without its place on the build machine
    kept = [re.sub(r"there is no \S+/lock\b", "there is no lock folder beside the project", line) for line in kept]
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit("signoff_excerpt: the log has no verdict line")
    print(f"Excerpt of the whole sign-off run {arguments.run} of {report['name']} on commit {arguments.commit},")
    print("written by scripts/signoff_excerpt.py from the run's log and report.json")
    print()
    print("\n".join(kept))
    print()
    figures = report["figures"]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            print(f"{name}={value:.6g}" if isinstance(value, float) else f"{name}={value}")


if __name__ == "__main__":
    main()
