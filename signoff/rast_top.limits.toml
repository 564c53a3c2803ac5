# KOWARI-RAST top level: setup, binner, dispatcher, band writer, read port, register port and twelve SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 13000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_read_latency"
max = 5

[[goal]]
figure = "band_cycles_times_lanes"
value = "bench_band_cycles * bench_lanes"
max = 20800

# Outline at RTL freeze: 2,693.92 um square die from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7258000
