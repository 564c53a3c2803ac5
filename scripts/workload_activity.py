"""Activity of a level's power workload: the bench run that sign-off's power check names, simulated on a
netlist of the level with the kit's cell models and no delays, with a VCD that holds every cell pin."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM_MODELS = KIT + "/sg13g2_sram/verilog"
CELL_MODELS = [KIT + "/sg13g2_stdcell/verilog/sg13g2_udp.v", KIT + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]


class ActivityError(Exception):
    pass


def expand(patterns):
    files = []
    for pattern in patterns:
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise ActivityError(f"{pattern} matches no file")
        files += matched
    return files


def workload_run(design, configuration):
    """The plusargs of the power run: as the configuration names it, else the run named workload, else the first."""
    runs = design["bench"]["plusargs"]
    named = configuration.get("power", {}).get("workload")
    if named is None:
        chosen = [run for run in runs if "workload" in run] or runs[:1]
        if not chosen:
            raise ActivityError("the bench has no runs")
        return shlex.split(chosen[0])
    words = named.split()
    if any(word.startswith("+") for word in words):
        return words
    for run in runs:
        name = ",".join(word.lstrip("+") for word in shlex.split(run))
        if name == named or name.startswith(named + ","):
            return shlex.split(run)
    raise ActivityError(f"no bench run is named {named}")


def packages(files):
    """Files of the list that declare a package, which the bench and the netlist import."""
    return [name for name in files if re.search(r"^\s*package\s+\w+", open(name).read(), flags=re.M)]


def netlist_copy(netlist, top, out):
    """A copy of the netlist whose modules, but the top, carry a prefix, so that none of them meets a module
    of the same name in the RTL of a hardened block (clock_gate in both, say)."""
    text = open(netlist).read()
    modules = [name for name in re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M) if name != top]
    if top not in re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M):
        raise ActivityError(f"no module {top} in {netlist}")
    names = set(modules)

    def rename(match):
        name = match.group(2)
        return match.group(1) + ("netlist_" + name if name in names else name) + match.group(3)

    text = re.sub(r"^(module[ \t]+|[ \t]+)([A-Za-z_][\w$]*)(\s*\(|[ \t]+\\?\S+\s*\()", rename, text, flags=re.M)
    copy = os.path.join(out, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the level")
    parser.add_argument("--configuration", required=True, help="sign-off configuration of the level")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files}, {top} and {vcd}; plusargs follow it")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="design description of a hardened block, which is simulated as its RTL")
    parser.add_argument("--out", required=True, help="folder of the VCD, file list and log")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.configuration, "rb") as handle:
        configuration = tomllib.load(handle)
    for word in ("{files}", "{top}", "{vcd}"):
        if word not in args.simulator:
            raise ActivityError(f"the simulator command '{args.simulator}' lacks {word}")
    window = configuration.get("power", {})
    if "from_ns" in window or "to_ns" in window:
        raise ActivityError("the power run has a window, which this activity does not apply")

    bench = design["bench"]
    os.makedirs(args.out, exist_ok=True)
    files = packages(expand(design["files"]))
    for block in args.block:
        with open(block) as handle:
            files += [name for name in expand(json.load(handle)["files"]) if name not in files]
    files += [netlist_copy(args.netlist, design["top"], args.out)]
    files += expand(bench["files"]) + CELL_MODELS
    macros = [os.path.join(SRAM_MODELS, macro + ".v") for macro in design.get("macros", [])]
    macros = [model for model in macros if os.path.exists(model)]
    if macros:
        files += macros + [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        if bench.get("timescale"):
            handle.write(f"--timescale {bench['timescale']}\n")
        for include in design.get("inc", []) + bench.get("inc", []):
            handle.write(f"+incdir+{os.path.abspath(include)}\n")
        for name in files:
            handle.write(os.path.abspath(name) + "\n")

    vcd = os.path.join(args.out, "workload.vcd")
    period = design["clocks"][0]["period_ns"]
    plusargs = workload_run(design, configuration) + [f"+period_ns={period}"]
    command = [word.format(files=file_list, top=bench["top"], vcd=vcd) for word in shlex.split(args.simulator)]
    command += plusargs
    log = os.path.join(args.out, "workload.log")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=os.getcwd())
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode or not verdicts or verdicts[-1] != "BENCH PASS":
        verdict = verdicts[-1] if verdicts else "no verdict"
        raise ActivityError(f"the workload run {' '.join(plusargs)} ended with {verdict} (exit {result.returncode}), see {log}")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise ActivityError(f"the simulation wrote no VCD at {vcd}")
    print(f"workload activity: {' '.join(plusargs)} on {bench['top']}, BENCH PASS, {vcd}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ActivityError, OSError, KeyError, ValueError) as error:
        print(f"workload activity: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
