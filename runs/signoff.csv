name,figure,value
rast_engine,bench_lanes,8
rast_engine,bench_record_latency,7
rast_engine,bench_tile_cycles,128
rast_engine,cell_area_um2,338872
rast_engine,core_area_um2,553241
rast_engine,die_area_um2,607014
rast_engine,excepted_endpoints,0
rast_engine,exceptions,4
rast_engine,hold_slack_ns,0.098218
rast_engine,period_ns,8.68
rast_engine,power_mw,7.7661
rast_engine,setup_slack_ns,1.23294
rast_engine,synth_cells,19765
rast_engine,timed_endpoints,15030
rast_engine,whole_tile_pixels,1024
rast_engine,wire_length_um,865428
