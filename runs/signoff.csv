name,figure,value
rast_engine,bench_lanes,8
rast_engine,bench_record_latency,7
rast_engine,bench_tile_cycles,128
rast_engine,cell_area_um2,312752
rast_engine,core_area_um2,496284
rast_engine,die_area_um2,547346
rast_engine,excepted_endpoints,0
rast_engine,exceptions,6
rast_engine,hold_slack_ns,0.099675
rast_engine,period_ns,8.68
rast_engine,power_mw,7.82139
rast_engine,setup_slack_ns,1.12397
rast_engine,synth_cells,17898
rast_engine,timed_endpoints,20124
rast_engine,whole_tile_pixels,1024
rast_engine,wire_length_um,870299
rast_top,band_cycles_times_lanes,19088
rast_top,bench_band_cycles,2386
rast_top,bench_lanes,8
rast_top,bench_read_latency,4
rast_top,cell_area_um2,425495
rast_top,core_area_um2,6.52884e+06
rast_top,die_area_um2,6.73548e+06
rast_top,excepted_endpoints,180
rast_top,exceptions,20
rast_top,hold_slack_ns,0.069712
rast_top,max_delays_ns,11.68
rast_top,period_ns,8.68
rast_top,power_mw,39.8648
rast_top,setup_slack_ns,0.320813
rast_top,synth_cells,15442
rast_top,timed_endpoints,27160
rast_top,wire_length_um,2.62206e+06
rast_top_metal_eco,band_cycles_times_lanes,19088
rast_top_metal_eco,bench_band_cycles,2386
rast_top_metal_eco,bench_lanes,8
rast_top_metal_eco,bench_read_latency,4
rast_top_metal_eco,cell_area_um2,425495
rast_top_metal_eco,core_area_um2,6.52884e+06
rast_top_metal_eco,die_area_um2,6.73548e+06
rast_top_metal_eco,excepted_endpoints,186
rast_top_metal_eco,exceptions,20
rast_top_metal_eco,hold_slack_ns,0.069712
rast_top_metal_eco,max_delays_ns,11.68
rast_top_metal_eco,period_ns,8.68
rast_top_metal_eco,power_mw,39.8676
rast_top_metal_eco,setup_slack_ns,0.320809
rast_top_metal_eco,synth_cells,15413
rast_top_metal_eco,timed_endpoints,27178
rast_top_metal_eco,wire_length_um,2.62502e+06
