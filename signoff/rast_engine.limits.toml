# KOWARI-RAST raster engine partition, four instances in the top
kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "bench_record_latency"
max = 10

[[goal]]
figure = "whole_tile_pixels"
value = "bench_tile_cycles * bench_lanes"
min = 1024
max = 1024

# Outline at RTL freeze: 1,349.46 x 449.82 um die from 58% starting utilization, 3:1
[[goal]]
figure = "die_area_um2"
max = 607100
