name,figure,value
rast_engine,bench_lanes,8
rast_engine,bench_record_latency,7
rast_engine,bench_tile_cycles,128
rast_engine,cell_area_um2,343154
rast_engine,core_area_um2,553241
rast_engine,die_area_um2,607014
rast_engine,excepted_endpoints,0
rast_engine,exceptions,4
rast_engine,hold_slack_ns,0.081344
rast_engine,period_ns,8.68
rast_engine,power_mw,2.03399
rast_engine,setup_slack_ns,1.2646
rast_engine,synth_cells,19765
rast_engine,timed_endpoints,15030
rast_engine,whole_tile_pixels,1024
rast_engine,wire_length_um,884070
