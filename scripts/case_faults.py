# Case fault check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each fault replaces one line of one RTL file
# A wake fault of the low-power level opens its core clock one edge late. Without its start term a sample, strobe
# or write wakes the block only through its unit's awake flag, and flags that reset to 0 stop the clock in reset.
SLEEP_ENABLE = ("    assign enable = (|lane_awake) | tracker_awake | file_awake | (|sample_waiting) | strobe_waiting"
                " | write_waiting;")

# A quiet fault lets one lane, or every lane, go quiet as soon as its store and servo are idle, so that its gap
# count stops wherever the block falls asleep. The other lanes' flags hide it unless that lane runs alone.
LANE_QUIET = ("        assign lane_quiet[L] = ingest_idle & ~flags_enable & ~store_busy & ~store_request"
              " & ~servo_request;")
QUIET_LANES = {f"lane{lane}_quiet_early": ("hermippe.sv", LANE_QUIET,
                                           LANE_QUIET.replace("ingest_idle & ~flags_enable &",
                                                              f"(L == {lane} | ingest_idle & ~flags_enable) &"))
               for lane in range(4)}
PLANTS = {
    "below15_at_14": ("threshold_mask.sv", "        assign below[i] = 4'(i) < threshold;",
                      "        assign below[i] = i == 15 ? threshold >= 4'd14 : 4'(i) < threshold;"),
    "lane_wake_late": ("sleep_control.sv", SLEEP_ENABLE, SLEEP_ENABLE.replace(" | (|sample_waiting)", "")),
    "tracker_wake_late": ("sleep_control.sv", SLEEP_ENABLE, SLEEP_ENABLE.replace(" | strobe_waiting", "")),
    "file_wake_late": ("sleep_control.sv", SLEEP_ENABLE, SLEEP_ENABLE.replace(" | write_waiting", "")),
    "reset_wake_late": ("sleep_control.sv", "            file_awake <= 1'b1;",
                        "            {lane_awake, tracker_awake, file_awake} <= '0;"),
    "lanes_quiet_early": ("hermippe.sv", LANE_QUIET, LANE_QUIET.replace("ingest_idle & ~flags_enable & ", "")),
    **QUIET_LANES,
}

# A fault of the one-macro store is a list of edits, each of one line found by its pattern, so that the plant
# survives changes of spacing and fails when the line is gone
STEP = r"sequence_step\s*==\s*5'd"


# Hold every load of the engine back by a number of edges
def late_loads(delay):
    return [
        ("template_engine.sv", r"\s*assign template_enable = p2_valid \| \(\|load_enable\) \| ~reset_n;",
         "\n".join([
             f"    logic [7:0]  late_enable [{delay}];",
             f"    logic [31:0] late_value [{delay}];",
             "    always_ff @(posedge clk or negedge reset_n) begin",
             "        if (!reset_n) begin",
             f"            for (int k = 0; k < {delay}; k++) late_enable[k] <= 8'd0;",
             "        end else begin",
             "            late_enable[0] <= load_enable;",
             f"            for (int k = 1; k < {delay}; k++) late_enable[k] <= late_enable[k - 1];",
             "        end",
             "    end",
             "    always_ff @(posedge clk) begin",
             "        late_value[0] <= load_value;",
             f"        for (int k = 1; k < {delay}; k++) late_value[k] <= late_value[k - 1];",
             "    end",
             f"    assign template_enable = p2_valid | (|late_enable[{delay - 1}]) | ~reset_n;"])),
        ("template_engine.sv", r"(\s*end else if \()load_enable(\[j\]\) begin)", rf"\g<1>late_enable[{delay - 1}]\g<2>"),
        ("template_engine.sv", r"(\s*templates\[j\] <= )load_value(\[16 \* \(j / 4\) \+: 16\];)",
         rf"\g<1>late_value[{delay - 1}]\g<2>"),
    ]


# Hold the sleep gate and every lane gate open, so that a held-back load
# still lands after the lane's boundary sequence ends. Open gates change no
# trace by themselves.
OPEN_GATES = [
    ("sleep_control.sv", r"(\s*assign enable = ).*;", r"\g<1>1'b1;"),
    ("hermippe.sv", r"(\s*\.enable\()flags_enable \| store_busy(\),)", r"\g<1>1'b1\g<2>"),
]

STORE_PLANTS = {
    "capture_at_step_10": [
        ("template_store.sv", rf"(\s*assign capture = ){STEP}6;", r"\g<1>sequence_step == 5'd10;"),
        ("template_store.sv", rf"(\s*assign handover = ){STEP}10;", r"\g<1>sequence_step == 5'd11;"),
    ],
    "loads_end_f32": late_loads(9),
    "first_load_f32": late_loads(16) + OPEN_GATES,
}


class FaultError(Exception):
    pass


def plant_edits(target, plant):
    # Replace each line that its pattern matches, refusing a pattern that matches any other number of lines
    for name, pattern, replacement in STORE_PLANTS[plant]:
        path = target / name
        lines = path.read_text().splitlines(keepends=True)
        matches = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line.rstrip("\n"))]
        if len(matches) != 1:
            raise FaultError(f"{path}: the pattern {pattern!r} matches {len(matches)} lines, not one")
        lines[matches[0]] = re.sub(pattern, replacement, lines[matches[0]].rstrip("\n")) + "\n"
        path.write_text("".join(lines))
        print(f"planted {plant} in {path}: {lines[matches[0]].strip().splitlines()[-1]}")


def copy_rtl(source, target, plant):
    if not (source / "threshold_mask.sv").is_file():
        raise FaultError(f"no RTL in {source}")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    if plant is None:
        print(f"copied {source} to {target} unchanged")
        return

    if plant in STORE_PLANTS:
        plant_edits(target, plant)
        return

    # Plant the fault, refusing a file that does not hold the line exactly once
    name, old, new = PLANTS[plant]
    path = target / name
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.rstrip("\n") == old]
    if len(matches) != 1:
        raise FaultError(f"{path}: the line to replace occurs {len(matches)} times, not once")
    lines[matches[0]] = new + "\n"
    path.write_text("".join(lines))
    print(f"planted {plant} in {path}: {new.strip()}")


def runs_of(design, cases):
    # Keep each listed case's own plusargs from the level's design file
    runs = {}
    for entry in design["bench"]["plusargs"]:
        found = re.match(r"\+case=(\S+)", entry)
        if found and found.group(1) in cases:
            runs[found.group(1)] = entry
    missing = [case for case in cases if case not in runs]
    if missing:
        raise FaultError(f"the design file has no run for {', '.join(missing)}")
    return [runs[case] for case in cases]


def at_period(run, period_ns):
    # Replace the run's clock period, or add one where the run takes the testbench's default
    stated = re.findall(r"\+period_ns=\S+", run)
    if len(stated) > 1:
        raise FaultError(f"the run {run!r} states the period more than once")
    if stated:
        return run.replace(stated[0], f"+period_ns={period_ns}")
    return f"{run} +period_ns={period_ns}"


def write_inputs(folder, design_path, cases, name, limits, period_ns=None, runs_from=None, build=None):
    design = json.loads(design_path.read_text())
    source_rtl = design["inc"][0]
    relative = os.path.relpath(folder / "rtl", ROOT)

    # Point the design at the copy and keep only the listed runs
    design["files"] = [file.replace(source_rtl, relative, 1) if file.startswith(source_rtl + "/") else file
                       for file in design["files"]]
    design["inc"] = [relative if entry == source_rtl else entry for entry in design["inc"]]
    design["bench"]["plusargs"] = runs_of(json.loads(runs_from.read_text()) if runs_from else design, cases)

    # Take the generated bench from the build folder in use
    if build is not None:
        built = os.path.relpath(build, ROOT)
        design["bench"]["files"] = [built + file[len("build"):] if file.startswith("build/") else file
                                    for file in design["bench"]["files"]]
    missing = [file for file in design["bench"]["files"] if not (ROOT / file).is_file()]
    if missing:
        raise FaultError(f"no bench file {', '.join(missing)}")

    # Run the cases at another clock period, and state it for sign-off's clock item
    if period_ns is not None:
        design["bench"]["plusargs"] = [at_period(run, period_ns) for run in design["bench"]["plusargs"]]
        clocks = [clock for clock in design["clocks"] if clock.get("port") == "clk"]
        if len(clocks) != 1:
            raise FaultError(f"the design file states {len(clocks)} clocks on clk, not one")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ns
        print(f"{name}: runs at {period_ns} ns: {'; '.join(design['bench']['plusargs'])}")
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    lines = [f'include = ["{limits}"]', f'name = "hermippe-fault-{name}"',
             f'design = "{os.path.relpath(folder / "design.json", ROOT)}"']
    for macro in design["macros"]:
        lines += ["", "[[macro]]", f'name = "{macro}"']
    config = folder / "signoff.toml"
    config.write_text("\n".join(lines) + "\n")
    return config


def verdicts(report_path, cases, period_ns=None):
    if not report_path.is_file():
        raise FaultError(f"no report at {report_path}")
    checks = json.loads(report_path.read_text()).get("checks", {})
    if checks.get("design", {}).get("status") != "pass":
        raise FaultError("the design check did not pass, so the bench did not judge the cases")
    items = checks.get("bench", {}).get("items")
    if not items:
        raise FaultError("the report has no bench items")

    # Require the testbench to have taken the period, because a run that ignored it would judge nothing
    if period_ns is not None:
        clock = next((item for item in items if item.get("name") == "clock/clk"), None)
        if clock is None or clock.get("status") != "pass":
            raise FaultError(f"the runs did not apply {period_ns} ns on clk: "
                             f"{clock.get('text') if clock else 'no clock item in the report'}")
        print(f"the bench reports {clock.get('text')}")
    found = {}
    for item in items:
        run = re.match(r"run/case=([^,]+)", item.get("name", ""))
        if run:
            found[run.group(1)] = (item.get("status"), item.get("text", ""))
    missing = [case for case in cases if case not in found]
    if missing:
        raise FaultError(f"the report has no run of {', '.join(missing)}")

    # Count a failure only when the testbench itself found the trace wrong, not a crash or a time-out
    for case in cases:
        status, text = found[case]
        if status not in ("pass", "fail") or status == "fail" and not text.startswith("BENCH FAIL"):
            raise FaultError(f"the run of {case} ended without a verdict of the testbench: {status}, {text}")
    return {case: found[case][0] for case in cases}


def main():
    parser = argparse.ArgumentParser(description="Require every listed case to fail on a faulty RTL copy")
    parser.add_argument("name", help="name of the fault, and of its folder under --out")
    parser.add_argument("--rtl", required=True, type=Path, help="RTL folder to copy")
    parser.add_argument("--plant", choices=sorted(PLANTS) + sorted(STORE_PLANTS), help="fault to plant in the copy")
    parser.add_argument("--period", type=float, help="clk period in ns at which to run the cases")
    parser.add_argument("--cases", required=True, help="comma-separated case names")
    parser.add_argument("--misses", default="", help="listed cases that no output shows this fault in")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/hermippe-meco.json")
    parser.add_argument("--limits", default="signoff/hermippe.limits.toml",
                        help="limits that the configuration includes")
    parser.add_argument("--out", type=Path, default=ROOT / "build/meco_faults")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runs-from", type=Path, help="design file whose bench runs name the cases")
    parser.add_argument("--build", type=Path, help="build folder that holds the design file's generated bench")
    parser.add_argument("--all-pass", action="store_true", help="require every case to pass, with no fault planted")
    arguments = parser.parse_args()
    cases = [case for case in arguments.cases.split(",") if case]
    misses = [case for case in arguments.misses.split(",") if case]
    if arguments.all_pass and (arguments.plant or misses):
        parser.error("--all-pass takes no fault and no misses")
    if not set(misses) <= set(cases):
        parser.error(f"listed misses {', '.join(sorted(set(misses) - set(cases)))} are not among the cases")
    if arguments.period is not None and not arguments.period > 0:
        parser.error("the period must be positive")
    folder = arguments.out.resolve() / arguments.name

    try:
        # Build the faulty copy and its inputs
        folder.mkdir(parents=True, exist_ok=True)
        copy_rtl(arguments.rtl.resolve(), folder / "rtl", arguments.plant)
        if not (ROOT / arguments.limits).is_file():
            raise FaultError(f"no limits at {arguments.limits}")
        config = write_inputs(folder, arguments.design.resolve(), cases, arguments.name, arguments.limits,
                              arguments.period, arguments.runs_from, arguments.build and arguments.build.resolve())

        # Run the bench on the copy
        command = ["signoff", "run", os.path.relpath(config, ROOT), "--only", "design,bench",
                   "-j", str(arguments.threads), "--out", str(folder / "signoff")]
        print(f"{arguments.name}: running {' '.join(command)}", flush=True)
        (folder / "signoff" / "report.json").unlink(missing_ok=True)
        with open(folder / "signoff.log", "w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=False)
        results = verdicts(folder / "signoff" / "report.json", cases, arguments.period)
    except (FaultError, OSError, ValueError, KeyError) as error:
        print(f"{arguments.name}: ERROR {error}")
        return 2

    # Require every case to pass on an unchanged copy
    if arguments.all_pass:
        failing = [case for case, status in results.items() if status != "pass"]
        for case, status in results.items():
            print(f"{arguments.name}: {case} {'passed' if status == 'pass' else 'FAILED'}")
        print(f"{arguments.name}: {len(cases) - len(failing)} of {len(cases)} cases passed")
        print(f"{arguments.name}: BENCH RUN {'PASS' if not failing else 'FAIL'}")
        return 1 if failing else 0

    # Require a failure of every case but the listed misses, and drop a listed miss once it fails
    wrong = 0
    for case, status in results.items():
        if case in misses:
            verdict = "passed, a listed miss" if status == "pass" else "failed, but is listed as a miss"
            wrong += status != "pass"
        else:
            verdict = "failed, fault seen" if status == "fail" else "passed, fault missed"
            wrong += status != "fail"
        print(f"{arguments.name}: {case} {verdict}")
    failed = sum(status == "fail" for status in results.values())
    print(f"{arguments.name}: {failed} of {len(cases)} cases failed, {len(misses)} listed as misses")
    print(f"{arguments.name}: FAULT CHECK {'PASS' if not wrong else 'FAIL'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
