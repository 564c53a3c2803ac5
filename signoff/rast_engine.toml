# Raster engine partition, as built by the Makefile
include = "signoff/rast_engine.limits.toml"
design = "designs/rast_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/rast_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_engine.shift.sdc"]

# Port budgets, derived from the top floorplan in the functional constraints
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[files]
synth = "build/rast_engine/synth.v"
def = "build/rast_engine/final.def"
gds = "build/rast_engine/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
