"""deliberate test bug: the flop after the stop-on-error register in its chain takes the register's own scan input, so the used spare leaves its chain."""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rast_top_metal_eco/final.v"
with open(path) as netlist:
    text = netlist.read()
# The used one is the ahb spare flop whose output drives a net of its own, not its spare output net.
output = None
for spare in re.finditer(r"sg13g2_sdfrbpq_\w+\s+spare_g\d+_ahb_sdfrbpq_\d+\s*\((.*?)\);", text, flags=re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", spare.group(1)))
    if not pins["Q"].strip().endswith("_out"):
        output = pins["Q"].strip()
        scan_in = pins["SCD"]
        break
if output is None:
    raise SystemExit("the ahb spare flops of " + path + " are all unused")

# The spare's own scan input is tied low, so the chain passes it by.
cut = spare.group(0).replace(".SCD(" + scan_in + ")", ".SCD(1'b0)")
text = text[:spare.start()] + cut + text[spare.end():]
follower = re.search(r"\.SCD\(" + re.escape(output) + r"\)", text)
if not follower:
    raise SystemExit("no flop follows " + output)
text = text[:follower.start()] + ".SCD(" + scan_in + ")" + text[follower.end():]
with open(path, "w") as netlist:
    netlist.write(text)
print("the flop after the used ahb spare now takes " + scan_in)
