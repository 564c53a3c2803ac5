#!/bin/bash
# Equivalence of a layout netlist with the RTL: tools/equivalence.sh LEVEL NETLIST FILES..
set -euo pipefail
level=$1
netlist=$2
shift 2

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder
# with its inputs one folder below.
work=$(realpath "$(dirname "$netlist")")/equivalence
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
slow=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Scan outputs exist only in the layout, so they leave both sides. Blocks laid out at their own level
# stay black boxes, and the SRAMs come in by their Liberty, after the cells.
settings=$(tclsh <<TCL
source flow/$level/settings.tcl
set libs {}
if {[dict exists \$macro_libs slow]} {
  foreach lib [dict get \$macro_libs slow] {
    if {[file rootname [file tail \$lib]] ni [lmap block \$hard_blocks {string cat \$block _slow}]} {
      lappend libs \$lib
    }
  }
}
puts [join [lmap block \$hard_blocks {string cat --blackbox " " \$block}]]
puts [join \$libs]
TCL
)
boxes=$(sed -n 1p <<< "$settings")
macro_libs=$(sed -n 2p <<< "$settings")
lib_options=(--lib "$slow")
for lib in $macro_libs; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_options[@]}" $boxes --remove-port scan_out --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; exit 1; }
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", text, flags=re.M)

# After the stitch an assign drives each bit; after repair a buffer does, which then drives a plain wire.
text, outputs = re.subn(r"^(\s*)output(\s*\[\d+:0\]\s*scan_out\s*;)$", r"\1wire\2", text, count=1, flags=re.M)
if outputs == 0:
    sys.exit("no scan_out output in the netlist")
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, flags=re.M | re.S)
if header is None or re.search(r"\bscan_out\b", header.group(1)):
    sys.exit("scan_out is still a port of the netlist copy")
open(sys.argv[2], "w").write(text)
PYTHON

# Job from the design description: clocks, resets, scan held off
python3 - "designs/$level.json" "$work/job.yaml" "$slow" $macro_libs <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])
reset = ", ".join(f"{r['port']}: {0 if r['active'] == 'low' else 1}" for r in resets)
lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{design['top']}'",
    f"verilog_design2_top: '{design['top']}'",
    f"liberty_files: [{', '.join(repr(lib) for lib in sys.argv[3:])}]",
    "mode: replace",
    f"reset: {{{reset}}}",
    "reset_cycles: 2",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: [{', '.join(clocks)}]",
    "constants: {scan_en: 0, scan_mode: 0}",
    "hints: ['stages']",
    "threads: 4",
    "budget_wall_s: 3600",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if len(clocks) > 1:
    lines.append("control_rule: off")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence check of $netlist ended with $status, which is no pass"
  exit 1
fi
