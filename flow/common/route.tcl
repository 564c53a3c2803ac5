# Detailed routing
source flow/common/setup.tcl

# Detailed routing starts only from a global route without overflow, since the router's repairs of an
# overflowing gcell move wires that timing was repaired on.
set count [open $build/reports/global_route_overflow.txt]
set overflows [string trim [read $count]]
close $count
if {![string is integer -strict $overflows] || $overflows > 0} {
  error "global routing overflows on $overflows gcell edges (reports/global_route_congestion.rpt)"
}

open_stage 8_global_route.odb

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt
check_wiring

# Extraction drops the router's patches, so the database is written first, timed on the global
# routes for the check of the constraints.
estimate_parasitics -global_routing
save_stage 9_route.odb
extract_parasitics -for_timing
report_stage_timing
