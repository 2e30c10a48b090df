# Gate activity check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))

import casegen
import case_faults
from model.hermippe_model import DESTINATION, INPUT_BITS, LINK_RST_N_BIT, RST_N_BIT
from model.sleep_activity import gate_activity

LANES = 4
GATES = ["sleep"] + list(range(LANES))
GATE_NAMES = {"sleep": "sleep gate (u_sleep_gate)",
              **{lane: f"lane {lane} gate (lane[{lane}].u_lane_gate)" for lane in range(LANES)}}
SIM_TIMEOUT = 900
SHOWN_TERMS = 3

# Each plant replaces one line of the level's RTL
# Both only hold a gate open longer, so no trace of the locked testbench can show them.
FLAGS_ENABLE = ("        assign flags_enable = ingest_busy | p3_valid | servo_busy | output_busy | dac_valid[L]"
                " | ~core_reset_n;")
GATE_PLANTS = {
    "file_awake_stuck": ("sleep_control.sv", "            file_awake <= ~file_quiet;",
                         "            file_awake <= 1'b1;"),
    "lane3_servo_busy_stuck": ("hermippe.sv", FLAGS_ENABLE,
                               FLAGS_ENABLE.replace(" servo_busy ", " (L == 3 | servo_busy) ")),
}

PROBE = """// Gate activity probe
`timescale 1ns/1ps

module gate_probe;

  localparam int LANES = {lanes};
  localparam int GATES = LANES + 1;

  wire [GATES-1:0] gated_clocks;
  assign gated_clocks[0] = {top}.dut.u_sleep_gate.gated_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
    assign gated_clocks[lane + 1] = {top}.dut.lane[lane].u_lane_gate.gated_clk;
  end

  int repetition = -1;
  int edge_index;
  realtime clk_rise;
  realtime gate_rise [GATES];
  int open_edges [GATES];
  int rises [GATES];
  int unknown [GATES];
  bit was_open [GATES];
  int open_from [GATES];

  task automatic report();
    if (repetition < 0) return;
    for (int gate = 0; gate < GATES; gate++) begin
      if (was_open[gate]) $display("GATE_OPEN %0d %0d %0d %0d", repetition, gate, open_from[gate], edge_index - 1);
      was_open[gate] = 1'b0;
      $display("GATE_COUNT %0d %0d %0d %0d %0d %0d", repetition, gate, edge_index, open_edges[gate], rises[gate],
               unknown[gate]);
    end
  endtask

  // Start a repetition with the bench's clocks
  always @(posedge {top}.running) begin
    report();
    repetition++;
    edge_index = 0;
    clk_rise = -1.0;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_rise[gate] = -1.0;
      open_edges[gate] = 0;
      rises[gate] = 0;
      unknown[gate] = 0;
      was_open[gate] = 1'b0;
    end
  end

  always @(posedge {top}.clk) clk_rise = $realtime;

  for (genvar gate = 0; gate < GATES; gate++) begin : watch
    always @(posedge gated_clocks[gate]) begin
      gate_rise[gate] = $realtime;
      rises[gate]++;
    end

    always @(gated_clocks[gate]) if ($isunknown(gated_clocks[gate])) unknown[gate]++;
  end

  // Judge each edge at the falling clk, once every gate has settled
  always @(negedge {top}.clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_rise[gate] == clk_rise) begin
        open_edges[gate]++;
        if (!was_open[gate]) open_from[gate] = edge_index;
        was_open[gate] = 1'b1;
      end else if (was_open[gate]) begin
        $display("GATE_OPEN %0d %0d %0d %0d", repetition, gate, open_from[gate], edge_index - 1);
        was_open[gate] = 1'b0;
      end
    end
    edge_index++;
  end

  // Log each write strobe with the edge that takes the write
  always @(posedge {top}.clk) begin
    if ({top}.dut.u_bridge.write_enable === 1'b1)
      $display("GATE_WRITE %0d %0d %0h %0h", repetition, edge_index, {top}.dut.u_bridge.write_address,
               {top}.dut.u_bridge.write_data);
  end

  final report();

endmodule
"""


class CheckError(Exception):
    pass


def plant_copy(source, target, plant):
    # Copy the RTL with the case fault check's helper, given this check's own plants
    clashes = set(GATE_PLANTS) & set(case_faults.PLANTS)
    if clashes:
        raise CheckError(f"plant names {', '.join(sorted(clashes))} are taken by the case fault check")
    case_faults.PLANTS.update(GATE_PLANTS)
    try:
        case_faults.copy_rtl(source, target, plant)
    except case_faults.FaultError as error:
        raise CheckError(str(error)) from None


def runs_of(design, cases):
    runs = []
    for entry in design["bench"]["plusargs"]:
        found = re.match(r"\+case=(\S+)", entry)
        if not found:
            raise CheckError(f"the design file's run {entry!r} names no case")
        if cases is None or found.group(1) in cases:
            runs.append((found.group(1), entry.split()))
    missing = sorted(set(cases or ()) - {name for name, _ in runs})
    if missing:
        raise CheckError(f"the design file has no run for {', '.join(missing)}")
    if not runs:
        raise CheckError("the design file lists no runs")
    return runs


def simulation_command(design, rtl, bench, probe, plusargs):
    simulate = os.environ.get("SIMULATE")
    top_option = os.environ.get("TOP_OPTION")
    include_option = os.environ.get("INCLUDE_OPTION")
    if not (simulate and top_option and include_option):
        raise CheckError("SIMULATE, TOP_OPTION and INCLUDE_OPTION must name the simulator command and its options")
    source = design["inc"][0]
    files = [str(rtl / Path(file).relative_to(source)) if file.startswith(source + "/") else file
             for file in design["files"]]
    includes = [str(rtl) if entry == source else entry for entry in design["inc"]] + design["bench"].get("inc", [])
    benches = bench or design["bench"]["files"]
    return (shlex.split(simulate) + [include_option + entry for entry in includes] + files + benches + [str(probe)]
            + [top_option, design["bench"]["top"], top_option, "gate_probe"] + plusargs)


def new_repetition():
    return {"edges": {}, "counts": {}, "open": {gate: set() for gate in GATES}, "writes": {}}


def read_probe(log_path):
    text = log_path.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
    if verdicts != ["PASS"]:
        tail = "; ".join([line for line in text.strip().splitlines() if not line.startswith("GATE_")][-3:])
        raise CheckError(f"the bench did not pass ({verdicts or 'no verdict'}): {tail}")
    repetitions = {}
    for line in text.splitlines():
        if not line.startswith("GATE_"):
            continue
        fields = line.split()
        try:
            if fields[0] == "GATE_COUNT" and len(fields) == 7:
                repetition, gate, edges, opened, rises, unknown = map(int, fields[1:])
                entry = repetitions.setdefault(repetition, new_repetition())
                entry["edges"][GATES[gate]] = edges
                entry["counts"][GATES[gate]] = (opened, rises, unknown)
            elif fields[0] == "GATE_OPEN" and len(fields) == 5:
                repetition, gate, first, last = map(int, fields[1:])
                opened = repetitions.setdefault(repetition, new_repetition())["open"][GATES[gate]]
                opened.update(range(first, last + 1))
            elif fields[0] == "GATE_WRITE" and len(fields) == 5:
                repetition, edge = int(fields[1]), int(fields[2])
                writes = repetitions.setdefault(repetition, new_repetition())["writes"]
                writes.setdefault(edge, []).append((int(fields[3], 16), int(fields[4], 16)))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{log_path.name}: cannot read the probe line {line!r}") from None
    return repetitions


def case_inputs(case):
    folder = ROOT / "tests" / "cases" / case
    try:
        fields = casegen.read_case_text(folder / "case.txt")
        stimulus = casegen.expand(casegen.read_mem(folder / "stim.mem", casegen.STIM_DIGITS), INPUT_BITS,
                                  fields["cycles"], "stim.mem")
        entries = casegen.read_mem(folder / "cmd.mem", casegen.CMD_DIGITS)
    except (casegen.CaseError, OSError) as error:
        raise CheckError(f"{case}: cannot read the case: {error}") from None

    # Rebuild the link bytes, each held from its line to the next
    link_bytes = {}
    for index, entry in enumerate(entries):
        if entry >> 8 & 1:
            end = entries[index + 1] >> 10 if index + 1 < len(entries) else (entry >> 10) + 1
            link_bytes.update({link_cycle: entry & 0xFF for link_cycle in range(entry >> 10, end)})
    return fields, stimulus, link_bytes


def planned_writes(stimulus, link_bytes, phase_ns, period_ns):
    """The edges at which the register file takes each write by the case generator's link rules, or None where
    those rules leave a packet's fate open (bytes next to a reset)."""
    resets = casegen.reset_intervals(stimulus, RST_N_BIT) + casegen.reset_intervals(stimulus, LINK_RST_N_BIT)
    try:
        packets = casegen.parse_link(link_bytes, resets, phase_ns, period_ns)
    except casegen.CaseError:
        return None
    # Take the earlier of the two landings that the rules allow, the one that a simulation without delays gives
    writes = {}
    for packet in packets:
        if packet.destination != DESTINATION:
            continue
        edge = casegen.threshold_landings(packet.link_cycle, phase_ns, period_ns)[0]
        if edge < len(stimulus):
            writes.setdefault(edge, []).append((packet.address, packet.data))
    return writes


def first_difference(simulated, modelled):
    return min(simulated ^ modelled) if simulated != modelled else None


def judge_case(case, plusargs, log_path, clear_words, report, awake, cache):
    fields, stimulus, link_bytes = case_inputs(case)
    stated = [int(value) for value in re.findall(r"\+link_phases=(\d+)", " ".join(plusargs))]
    link_phases = stated[-1] if stated else fields["link_phases"]
    repetitions = read_probe(log_path)
    if sorted(repetitions) != list(range(link_phases)):
        raise CheckError(f"{case}: the probe reports repetitions {sorted(repetitions)}, the run has {link_phases}")

    failures = []
    for repetition, phase_ns in enumerate(casegen.phase_offsets(link_phases)):
        simulated = repetitions[repetition]
        if set(simulated["counts"]) != set(GATES):
            raise CheckError(f"{case}: repetition {repetition + 1} lacks the counts of some gates")
        if set(simulated["edges"].values()) != {len(stimulus)}:
            raise CheckError(f"{case}: repetition {repetition + 1} ran {sorted(set(simulated['edges'].values()))} "
                             f"edges, the case has {len(stimulus)}")

        # Take the writes from the link rules, and from the simulation where the rules leave them open
        planned = planned_writes(stimulus, link_bytes, phase_ns, fields["period_ns"])
        source = "link rules"
        if planned is None:
            planned, source = simulated["writes"], "simulation"
        elif planned != simulated["writes"]:
            edge = min(edge for edge in set(planned) | set(simulated["writes"])
                       if planned.get(edge) != simulated["writes"].get(edge))
            failures.append(f"{case} repetition {repetition + 1}: writes land at other edges than the link rules "
                            f"give, first at edge {edge}")

        # Run the model once for every distinct set of landings
        key = (case, tuple(sorted((edge, tuple(pairs)) for edge, pairs in planned.items())))
        if key not in cache:
            cache[key] = gate_activity(stimulus, planned, clear_words)
        activity = cache[key]
        shares = {unit: 100.0 * edges / len(stimulus) for unit, edges in activity.awake_edges.items()}
        awake.append((case, repetition + 1, shares))
        print(f"{case} repetition {repetition + 1}: model's awake flags set after "
              + ", ".join(f"{share:.2f}% ({unit})" for unit, share in shares.items()) + " of the edges")

        for gate in GATES:
            opened, rises, unknown = simulated["counts"][gate]
            modelled = activity.open_edges(gate)
            share = 100.0 * opened / len(stimulus)
            edge = first_difference(simulated["open"][gate], modelled)
            verdict = "pass" if opened == len(modelled) == rises and not unknown and edge is None else "FAIL"
            report.append((case, repetition + 1, phase_ns, gate, opened, len(modelled), len(stimulus), share,
                           source, verdict))
            print(f"{case} repetition {repetition + 1}: {GATE_NAMES[gate]} open at {opened:,} of "
                  f"{len(stimulus):,} edges ({share:.2f}%), model {len(modelled):,}: {verdict}")
            if verdict == "pass":
                continue
            detail = [f"simulated {opened:,}, model {len(modelled):,}"]
            if unknown:
                detail.append(f"{unknown} unknown values")
            if rises != opened:
                detail.append(f"{rises:,} rises, {rises - opened:,} of them off the clk edges")
            if edge is not None:
                state = "open" if edge in simulated["open"][gate] else "closed"
                terms = activity.terms(gate, edge)
                reason = ", ".join(terms[:SHOWN_TERMS]) if terms else "no term holds it open"
                detail.append(f"first differs at edge {edge:,}, {state} in simulation, model: {reason}")
            failures.append(f"{case} repetition {repetition + 1}: {GATE_NAMES[gate]}: {'; '.join(detail)}")
    return failures


def write_report(path, report, awake, label):
    lines = [f"Gate activity of {label}", "",
             f"{'case':14} {'rep':>3} {'phase ns':>8} {'gate':6} {'simulated':>9} {'model':>9} {'edges':>7} "
             f"{'open':>7}  {'writes from':12} verdict"]
    for case, repetition, phase_ns, gate, opened, modelled, edges, share, source, verdict in report:
        name = "sleep" if gate == "sleep" else f"lane {gate}"
        lines.append(f"{case:14} {repetition:>3} {phase_ns:>8.3f} {name:6} {opened:>9} {modelled:>9} {edges:>7} "
                     f"{share:>6.2f}%  {source:12} {verdict}")

    # Add the model's awake shares, which the power tables price
    units = list(awake[0][2]) if awake else []
    lines += ["", "Awake flags of the model, share of edges", "",
              f"{'case':14} {'rep':>3} " + " ".join(f"{unit:>8}" for unit in units)]
    for case, repetition, shares in awake:
        lines.append(f"{case:14} {repetition:>3} " + " ".join(f"{shares[unit]:>7.2f}%" for unit in units))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the open edges of the sleep and lane gates in RTL "
                                                 "simulation with the model of the sleep rules")
    parser.add_argument("--design", required=True, type=Path, help="design file of the level")
    parser.add_argument("--rtl", required=True, type=Path, help="folder of the level's RTL")
    parser.add_argument("--bench", action="append", help="testbench file in place of the design file's")
    parser.add_argument("--cases", help="comma-separated cases, all runs of the design file when left out")
    parser.add_argument("--clear-words", type=int, default=512, help="words of the template SRAM clear")
    parser.add_argument("--plant", choices=sorted(GATE_PLANTS), help="fault to plant in a copy of the RTL")
    parser.add_argument("--label", default="the level", help="name of the level in the report")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        # Read the level and put its RTL, or a planted copy, in place
        design = json.loads((ROOT / arguments.design).read_text())
        cases = [case for case in arguments.cases.split(",") if case] if arguments.cases else None
        runs = runs_of(design, cases)
        rtl = arguments.rtl.resolve()
        if not rtl.is_dir():
            raise CheckError(f"no RTL folder at {rtl}")
        if arguments.plant:
            plant_copy(rtl, out / "rtl", arguments.plant)
            rtl = out / "rtl"
        missing = [case for case, _ in runs if not (ROOT / "tests" / "cases" / case / "case.txt").is_file()]
        if missing:
            raise CheckError(f"no case folder for {', '.join(missing)} in tests/cases")
        for bench in arguments.bench or design["bench"]["files"]:
            if not (ROOT / bench).is_file():
                raise CheckError(f"no testbench at {bench}")
        probe = out / "gate_probe.sv"
        probe.write_text(PROBE.format(top=design["bench"]["top"], lanes=LANES))

        # Simulate each run and hold its gates to the model
        report, awake, failures, cache = [], [], [], {}
        for case, plusargs in runs:
            command = simulation_command(design, rtl, arguments.bench, probe, plusargs)
            log_path = out / f"{case}.log"
            print(f"{case}: simulating {' '.join(plusargs)}", flush=True)
            begun = time.monotonic()
            with open(log_path, "w") as log:
                try:
                    subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT,
                                   check=False)
                except subprocess.TimeoutExpired:
                    raise CheckError(f"{case}: the simulation ran over {SIM_TIMEOUT} s") from None
            print(f"{case}: simulated in {time.monotonic() - begun:.1f} s, judging against the model", flush=True)
            failures += judge_case(case, plusargs, log_path, arguments.clear_words, report, awake, cache)
        write_report(out / "report.txt", report, awake, arguments.label)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        print("GATE ACTIVITY CHECK ERROR")
        return 2

    # Sum up
    for failure in failures:
        print(f"FAIL {failure}")
    for gate in GATES:
        rows = [row for row in report if row[3] == gate]
        opened, edges = sum(row[4] for row in rows), sum(row[6] for row in rows)
        print(f"{GATE_NAMES[gate]}: open at {opened:,} of {edges:,} edges over all runs "
              f"({100.0 * opened / edges:.2f}%)")
    print(f"{len(runs)} runs, {len(report)} gate counts, {len(failures)} failures, "
          f"in {time.monotonic() - start:.0f} s; report in {out / 'report.txt'}")
    print(f"GATE ACTIVITY CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
