"""Bench runs that sign-off's bench check does not make: the top bench with a monitor bound inside the
dispatcher, the band count bench long enough to set every Gray bit of BAND_COUNT, and a workload run
with 4-lane engines."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

SRAM_MODELS = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CLOCK_GATE_MODEL = "tb/sg13g2_slgcp_model.sv"
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "-O2",
]
STALL_LINE = re.compile(r"STALL MONITOR stalls (\d+) landings (\d+) full_landings (\d+)")
LONG_BANDS = 65537


def design_files(design, replace):
    files = [f for pattern in design["files"] for f in sorted(glob.glob(pattern))]
    for old, new in replace:
        if old not in files:
            sys.exit(f"ERROR {old} is not a design file")
        files[files.index(old)] = new
    return files


def build(compiler, top, files, folder, macros):
    os.makedirs(folder, exist_ok=True)
    models = [os.path.join(SRAM_MODELS, name + ".v") for name in macros]
    models += [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), CLOCK_GATE_MODEL]
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"ERROR no model {model}")
    command = shlex.split(compiler) + VERILATOR_OPTIONS + ["--top-module", top, "--Mdir", folder, "-o", "bench"]
    command += models + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"ERROR building {top} failed, see {folder}/build.log")
    return os.path.join(folder, "bench")


def run(bench, plusargs, log_name, timeout):
    try:
        result = subprocess.run([bench] + plusargs, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s", ""
    with open(log_name, "w") as log:
        log.write(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    if result.returncode or not verdicts or verdicts[-1] != "BENCH PASS":
        return False, verdicts[-1] if verdicts else f"no verdict, exit {result.returncode}", result.stdout
    return True, verdicts[-1], result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/rast_top.json")
    parser.add_argument("--compiler", required=True, help="command that builds a bench from Verilator's options")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="build with COPY in place of the design file FILE")
    parser.add_argument("--bands", type=int, default=LONG_BANDS)
    parser.add_argument("--lanes-test", required=True,
                        help="the bench test run at 4 lanes: workload_whole, where the bench has it, is the band "
                             "of 512 four-pixel runs in every tile that the exit criterion names")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    files = design_files(design, arguments.replace)
    bench = design["bench"]
    macros = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]
    failures = 0

    # Main bench with the stall monitor, every run that sign-off's bench check makes
    main_bench = build(arguments.compiler, bench["top"], files + bench["files"] + ["tb/dispatcher_stall_monitor.sv"],
                       os.path.join(arguments.out, "main"), macros)
    landings = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        passed, verdict, output = run(main_bench, plusargs.split(), os.path.join(arguments.out, f"main_{index}.log"), 600)
        counts = STALL_LINE.findall(output)
        if not counts:
            passed, verdict = False, f"{verdict}, no monitor line"
        else:
            stalls, run_landings, full = (int(value) for value in counts[-1])
            landings += run_landings
            verdict += f", {stalls} stalls in {run_landings} landings ({full} onto a full register)"
            if stalls:
                passed = False
        print(f"{'PASS' if passed else 'FAIL'} main {plusargs}: {verdict}")
        failures += not passed
    if landings == 0:
        print("FAIL main: no record landed in any run, so the monitor saw nothing")
        failures += 1

    # Band count bench through the wrap of the 16-bit count
    band_bench = build(arguments.compiler, "rast_top_band_count_tb", files + ["tb/rast_top_band_count_tb.sv"],
                       os.path.join(arguments.out, "band_count"), macros)
    passed, verdict, _ = run(band_bench, ["+test=band_count", f"+bands={arguments.bands}"],
                             os.path.join(arguments.out, "band_count.log"), 1800)
    print(f"{'PASS' if passed else 'FAIL'} band_count +bands={arguments.bands}: {verdict}")
    failures += not passed

    # Band time at 4 lanes: the engine's lane count is the package's, so a copy of the package sets it,
    # and the bench holds band cycles times lanes to the same bound as at 8
    package = os.path.join(arguments.out, "lanes_4", "rast_pkg.sv")
    os.makedirs(os.path.dirname(package), exist_ok=True)
    text = open("rtl/rast_pkg.sv").read()
    if "localparam int LANES = 8;" not in text:
        sys.exit("ERROR rtl/rast_pkg.sv does not set LANES = 8")
    open(package, "w").write(text.replace("localparam int LANES = 8;", "localparam int LANES = 4;"))
    lane_files = design_files(design, arguments.replace + [["rtl/rast_pkg.sv", package]])
    lane_bench = build(arguments.compiler, bench["top"], lane_files + bench["files"],
                       os.path.join(arguments.out, "lanes_4"), macros)
    lane_test = f"+test={arguments.lanes_test}"
    passed, verdict, output = run(lane_bench, [lane_test], os.path.join(arguments.out, "lanes_4.log"), 600)
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE))
    if figures.get("lanes") != "4" or "band_cycles" not in figures:
        passed, verdict = False, f"{verdict}, no 4-lane band figure"
    else:
        verdict += f", {figures['band_cycles']} cycles a band at 4 lanes"
    print(f"{'PASS' if passed else 'FAIL'} lanes_4 {lane_test}: {verdict}")
    failures += not passed

    print(f"bench monitors: {'PASS' if not failures else f'FAIL, {failures} runs failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
