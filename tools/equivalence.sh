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

# Scan outputs exist only in the layout, so they leave both sides.
boxes=$(tclsh <<TCL
source flow/$level/settings.tcl
puts [join [lmap block \$hard_blocks {string cat --blackbox " " \$block}]]
TCL
)
gatesyn ref --top "$level" --lib "$slow" $boxes --remove-port scan_out --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^\s*output\s*\[\d+:0\]\s*scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", text, flags=re.M)
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still in the netlist copy")
open(sys.argv[2], "w").write(text)
PYTHON

# Job from the design description: clocks, resets, scan held off
python3 - "designs/$level.json" "$slow" "$work/job.yaml" <<'PYTHON'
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
    f"liberty_files: ['{sys.argv[2]}']",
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
open(sys.argv[3], "w").write("\n".join(lines) + "\n")
PYTHON

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence check of $netlist ended with $status, which is no pass"
  exit 1
fi
