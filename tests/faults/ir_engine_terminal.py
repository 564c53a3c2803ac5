"""deliberate test bug: the top's VDD at u_engine2's supply pins sits 40 mV low, past the whole 3% budget."""

import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff_runs/rast_top/ir/VDD.voltage.csv"
with open(path) as table:
    lines = table.readlines()
lowered = 0
for number, line in enumerate(lines):
    fields = line.rstrip("\n").split(",")
    if fields[0] == "u_engine2":
        fields[-1] = f"{float(fields[-1]) - 0.040:.6f}"
        lines[number] = ",".join(fields) + "\n"
        lowered += 1
if not lowered:
    raise SystemExit("no u_engine2 terminal in " + path)
with open(path, "w") as table:
    table.writelines(lines)
print(f"lowered {lowered} VDD terminals of u_engine2 by 40 mV")
