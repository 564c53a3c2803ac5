# Top level of release 1.4: stop on error (CONTROL bit 1) as a metal-only ECO on release 1.3's routed
# top, with release 1.3's engines as hardened blocks
include = "signoff/rast_top.limits.toml"
design = "designs/$bench.json"

# The die is about 2.7 mm square, so the decks run well past a block's time-outs.
patience = 3

[vars]
# The locked benches run unpatched on the fixed top with -D bench=rast_top_metal_eco_locked.
bench = "rast_top_metal_eco"
build = "build/rast_top_metal_eco"
start = "build/rast_top"
engine = "build/rast_engine"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rast_top.capture.sdc"]

# Capture runs at the tester's rate with the tester's port budgets, as shift does in the locked limits;
# this mode has no entry there.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports keep the engines' 2 ns budget in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register port bits that no register takes, as the interface's Register port section lays them out:
# only bits 3:0 of a write reach a register (CONTROL bits 1:0, ERROR bits 3:0), and htrans[1] alone
# marks a transfer, NONSEQ and SEQ alike.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
         "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
         "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data above bit 3 names no register bit, and htrans[0] only tells SEQ from NONSEQ, which the register file treats alike"

# The register file answers every transfer OKAY, as the interface's Register port section says.
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "no transfer of the register port ends in an error response"

# BAND_COUNT read exactly across every Gray bit up to 8,193 empty bands, a run too long for the main bench
[[extra_bench]]
top = "rast_top_band_count_tb"
files = ["tb/rast_top_band_count_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=band_count"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rast_engine"
lef = "$engine/rast_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/rast_engine_slow.lib", typical = "$engine/rast_engine_typical.lib", fast = "$engine/rast_engine_fast.lib" }
report = "build/signoff_runs/rast_engine/report.json"

# Register file to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.hold"]
reason = "CONTROL hold level; the core samples it only when a band is about to start"

# CONTROL bit 1 lives in a spare flop of release 1.3, which keeps its instance name in the fixed top
# (eco/stop_on_error_cuts.json maps the register onto it).
[[crossing]]
scheme = "synchroniser"
from = ["spare_g08_ahb_sdfrbpq_1"]
reason = "CONTROL stop on error level; the core uses it only with the sticky error bits to hold a band start"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.clear_request"]
reason = "request level of the four-phase error clear"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.clear_mask"]
reason = "bits to clear, held stable from before the clear request rises until its acknowledge returns, and used by the core only while the synchronized request is high"

# Core to register file
[[crossing]]
scheme = "synchroniser"
from = ["u_error_flags.clear_acknowledge"]
reason = "acknowledge level of the four-phase error clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_flags.errors", "u_band_ctrl.status"]
reason = "sticky error bits and status levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_band_ctrl.band_count_gray"]
reason = "band count in Gray code, so one bit changes per band and any sample is a count just read or the one before"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at once from outside, released through the core's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives every core flop's reset directly"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# What the metal-only ECO keeps of release 1.3's routed top: every cell, fill and decap in its place
# (the base layers), the pins, the outline and the clock tree. Only routed wires and vias change.
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# The fix's wires keep below the thick metals, which carry the power grid
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix after tape-out: the fix's logic is mapped onto release 1.3's spare cells and only wires and vias change"

# Goals of the ECO plan (eco/README.rst, Size of the change): no cell added, removed, moved or resized,
# and the 50 nets that the edit list touches (36 rerouted, 14 spare output nets that hand their driver
# to a new net), with 10% for the router
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55

# The project's own checks on the fixed top, each shown to fail on a damaged input
[[fault]]
name = "engine_channel"
build = "FAULT_LAYOUT=build/rast_top_metal_eco/final.def openroad -no_init -no_splash -exit tests/faults/engine_channel.tcl"
command = "make check-floorplan-rast_top_metal_eco"
says = "channel below u_engine1 is"
needs = ["build/rast_top_metal_eco/final.def", "build/rast_top_metal_eco/synth.v"]

[[fault]]
name = "top_scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/rast_top_metal_eco/final.v"
command = "make check-scan-rast_top_metal_eco"
says = "does not come out unchanged"
needs = ["build/rast_top_metal_eco/final.v", "build/rast_engine/final.v"]

[[fault]]
name = "used_spare_off_chain"
build = "python3 tests/faults/spare_off_chain.py build/rast_top_metal_eco/final.v"
command = "make check-scan-rast_top_metal_eco"
says = "is on no chain"
needs = ["build/rast_top_metal_eco/final.v", "build/rast_engine/final.v", "build/rast_top_metal_eco/reports/used_spare_flops.txt"]

[[fault]]
name = "synchronizer_first_stage_at_chain_end"
build = "openroad -no_init -no_splash -exit tests/faults/spare_chain_end.tcl"
command = "make check-floorplan-rast_top_metal_eco"
says = "ends on spare_g"
needs = ["build/rast_top_metal_eco/final.def", "build/rast_top_metal_eco/synth.v", "build/rast_top_metal_eco/reports/used_spare_flops.txt"]

[[fault]]
name = "base_layer_changed"
build = "python3 tests/faults/mask_base_shape.py build/rast_top_metal_eco/final.gds"
command = "make check-masks"
says = "changed outside the allowed layers"
needs = ["build/rast_top_metal_eco/final.gds", "build/rast_top/final.gds"]

[[fault]]
name = "start_differs_from_release_1_3"
build = "sed -i '0,/sg13g2_inv_1 /s//sg13g2_inv_2 /' build/rast_top/final.v"
command = "make check-release-1-3"
says = "files differ"
needs = ["build/rast_top/final.v", "build/rast_top/final.def", "build/rast_top/final.gds", "build/rast_engine/final.v", "build/rast_engine/final.def", "build/rast_engine/final.gds"]

[[fault]]
name = "abstract_pin_moved"
build = "sed -i '0,/RECT  2593.28 2521.9/s//RECT  2593.28 2522.9/' build/rast_top_metal_eco/views/rast_top.lef"
command = "make check-lef-rast_top_metal_eco"
says = "pin VDD differs"
needs = ["build/rast_top_metal_eco/views/rast_top.lef", "build/rast_top/rast_top.lef"]
