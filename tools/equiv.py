#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
    os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib")
    for macro in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
]

# Findings of the reference that let an x of the RTL take any value
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized or routed netlist")
    parser.add_argument("--stages", help="folder written by synthesize -stages")
    parser.add_argument("--work", required=True, help="working folder; a symbolic link in its path is resolved")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out on both sides")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--run", action="store_true", help="run eqcheck once the job is written")
    parser.add_argument("--gatesyn", default="gatesyn", help="the synthesis program, which writes the reference")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def without_ports(text, ports):
    """The netlist with these outputs turned into inner wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        names.remove(port)
        text = text[: header.start(1)] + ", ".join(names) + text[header.end(1) :]
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration for {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference from the RTL
    print(f"equiv: writing the reference of {arguments.top}", flush=True)
    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "findings.txt")
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "-o", reference, "--findings", findings, "--threads", "4"]
    for library in LIBERTY:
        command += ["--lib", library]
    for folder in arguments.include:
        command += ["-I", folder]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    written = subprocess.run(command + arguments.sources)
    if written.returncode != 0:
        sys.exit(f"equiv: the reference was not written (exit {written.returncode})")

    # Copy the netlist without the removed outputs
    print(f"equiv: copying {arguments.netlist}", flush=True)
    with open(arguments.netlist) as source:
        netlist = without_ports(source.read(), arguments.remove_port)
    candidate = os.path.join(inputs, os.path.basename(arguments.netlist))
    with open(candidate, "w") as copy:
        copy.write(netlist)
    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Let an x of the RTL take any value only where the reference holds one
    with open(findings) as found:
        kinds = {line.split()[0] for line in found if line.strip()}
    golden_x = "dont_care" if kinds & OPEN_VALUES else "free"
    print(f"equiv: findings {sorted(kinds) or 'none'}, golden_x {golden_x}", flush=True)

    # Write the job. Registers are compared free, in mode replace, because the
    # library has no flip-flop with a set pin and a register that resets to one
    # is stored inverted, so it does not pair.
    constants = dict(item.split("=") for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        f"  - ['in/{os.path.basename(candidate)}', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(LIBERTY)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # Turn the control rule off with two clocks, which leaves glitches and crossings to sign-off
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"equiv: wrote {job}", flush=True)
    if not arguments.run:
        return 0

    # Run the proof, which passes only with exit 0
    print("equiv: running eqcheck", flush=True)
    result = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work)
    verdict = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER", 3: "NETLIST REFUSED", 4: "JOB REFUSED"}.get(result.returncode, "NOT RUN")
    print(f"equiv: {verdict} (exit {result.returncode}), log {os.path.join(work, 'eqcheck.log')}", flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
