# Global routing, timing repair on its wires, and antenna repair
source flow/common/setup.tcl
open_stage 7_cts.odb

# Capacity
# Crowding Metal2 slows the detailed router most, so the global router keeps more of it free.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing

# Repair on the global routes, which are then brought up to date
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental router routes only what repair changed, around the wires already there, and left
# 143 tracks of overflow in the top's west column where a full route left 96. Every net is routed
# again from the start, so detailed routing gets the guides of a full route.
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Antennas
# The diodes go in now, while the routes can still make way for them.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing
save_stage 8_global_route.odb
