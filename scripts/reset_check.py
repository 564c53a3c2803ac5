"""Four-state reset check: no control output of a level is unknown after its resets."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
SRAM_MODELS = KIT + "/sg13g2_sram/verilog"

# The RTL instantiates kit cells behind its wrappers (clock gates), so the kit's cell models come too.
CELL_MODELS = [KIT + "/sg13g2_stdcell/verilog/sg13g2_udp.v", KIT + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]

# Inputs held at a known value, with their width. Every other input stays unconnected and reads
# unknown, as data from a neighbour does after its own reset, so a control output that depends on
# data while nothing is valid shows up.
LEVELS = {
    "rast_engine": {
        "held": {"rec_valid": (1, 0), "row_ready": (1, 0), "scan_mode": (1, 0), "scan_en": (1, 0)},
        "outputs": ["rec_ready", "row_valid"],
    },
    "rast_top": {
        "held": {"prim_valid": (1, 0), "prim_first": (1, 0), "fmt_req": (1, 0), "fmt_band_release": (1, 0),
                 "ahb_hsel": (1, 0), "ahb_htrans": (2, 0), "ahb_hready": (1, 1),
                 "scan_mode": (1, 0), "scan_en": (1, 0)},
        "outputs": ["prim_ready", "fmt_band_valid", "fmt_rvalid", "ahb_hreadyout", "ahb_hresp"],
    },
}
RESET_CYCLES = 4
WATCHED_CYCLES = 48


class CheckError(Exception):
    pass


def testbench(design, level):
    """Resets every domain for a few cycles of its clock, then watches the control outputs."""
    clocks = design["clocks"]
    resets = [design["reset"]] + design.get("more_resets", [])
    slowest = max(clock["period_ns"] for clock in clocks)
    fastest = min(clock["period_ns"] for clock in clocks)
    release = RESET_CYCLES * slowest + slowest / 4
    lines = ["`timescale 1ns/1ps", "module reset_check_tb;"]
    for clock in clocks:
        lines.append(f"  logic {clock['port']} = 1'b0;")
        lines.append(f"  always #{clock['period_ns'] / 2} {clock['port']} = !{clock['port']};")
    for reset in resets:
        lines.append(f"  logic {reset['port']};")
    for port, (width, _) in level["held"].items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{port};")
    for port in level["outputs"]:
        lines.append(f"  wire {port};")
    connections = [clock["port"] for clock in clocks] + [reset["port"] for reset in resets]
    connections += list(level["held"]) + level["outputs"]
    lines.append(f"  {design['top']} dut ({', '.join(f'.{port}({port})' for port in connections)});")
    lines.append("  initial begin")
    for port, (width, value) in level["held"].items():
        lines.append(f"    {port} = {width}'d{value};")
    for reset in resets:
        active = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    {reset['port']} = !{active};")
    lines.append(f"    #{fastest / 4};")
    for reset in resets:
        active = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    {reset['port']} = {active};")
    lines.append(f"    #{release - fastest / 4};")
    for reset in resets:
        active = "1'b0" if reset["active"] == "low" else "1'b1"
        lines.append(f"    {reset['port']} = !{active};")
    lines.append(f"    repeat ({WATCHED_CYCLES}) begin")
    lines.append(f"      @(negedge {clocks[0]['port']});")
    for port in level["outputs"]:
        lines.append(f"      if ($isunknown({port})) $display(\"UNKNOWN {port} %0.1f\", $realtime);")
    lines.append("    end")
    for port in level["outputs"]:
        lines.append(f"    $display(\"VALUE {port} %b\", {port});")
    lines.append("    $display(\"RESET CHECK DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the level")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} for a file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--file", action="append", default=[], help="replaces the description's RTL files")
    args = parser.parse_args()

    with open(args.design) as description:
        design = json.load(description)
    if design["top"] not in LEVELS:
        raise CheckError(f"no control outputs listed for {design['top']}")
    level = LEVELS[design["top"]]
    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        raise CheckError(f"the simulator command '{args.simulator}' lacks {{files}} or {{top}}")

    files = args.file
    if not files:
        for pattern in design["files"]:
            matched = sorted(glob.glob(pattern))
            if not matched:
                raise CheckError(f"{pattern} matches no file")
            files += matched
    files += CELL_MODELS
    macros = [os.path.join(SRAM_MODELS, macro + ".v") for macro in design.get("macros", [])]
    macros = [model for model in macros if os.path.exists(model)]
    if macros:
        files += macros + [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_check_tb.sv")
    with open(bench, "w") as output:
        output.write(testbench(design, level))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as output:
        for include in design.get("inc", []):
            output.write(f"+incdir+{os.path.abspath(include)}\n")
        for name in files + [bench]:
            output.write(os.path.abspath(name) + "\n")

    command = [word.format(files=file_list, top="reset_check_tb") for word in shlex.split(args.simulator)]
    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    if result.returncode or "RESET CHECK DONE" not in text:
        raise CheckError(f"the simulation did not finish (exit {result.returncode}), see {log}:\n{text[-3000:]}")

    unknown = {}
    for port, time in re.findall(r"^UNKNOWN (\w+) (\S+)", text, flags=re.M):
        unknown.setdefault(port, time)
    values = dict(re.findall(r"^VALUE (\w+) (\S+)", text, flags=re.M))
    for port in level["outputs"]:
        if port not in values:
            raise CheckError(f"the simulation printed no value of {port}")
        if port in unknown:
            print(f"MISS {port} is unknown after reset, first at {unknown[port]} ns, {values[port]} at the end")
        else:
            print(f"{port}: known in every cycle after reset, {values[port]} at the end")
    known = len(level["outputs"]) - len(unknown)
    print(f"reset check: {known} of {len(level['outputs'])} control outputs known after reset")
    return 1 if unknown else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
