# Raster engine partition
set design_top rast_engine

# Constraints
set flow_sdc constraints/rast_engine.func.sdc

# Synthesis and repair
set hard_blocks {}
set dont_use {sg13g2_dfrbp_* sg13g2_lgcp_1 sg13g2_sighold}

# Floorplan
set core_utilization 0.58
set aspect_ratio 3.0
set macro_lefs {}
set macro_libs {}
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
set supply_nets {VDD VSS}

# Placement
set place_density 0.70

# Scan
set scan_chains {core_clk 4}
set scan_first_index 0
set scan_no_chain_end {}

# Timing repair
set setup_margin 0.0
set hold_margin 0.05
