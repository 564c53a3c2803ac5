# Global routing, timing repair on its wires, and antenna repair
source flow/common/setup.tcl
open_stage 7_cts.odb

# Capacity
# Crowding Metal2 slows the detailed router most, so the global router keeps more of it free.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Lanes beside macros
# A macro edge that leaves a lane of a track or two in its gcell (7.2 um here) gives the global router
# capacity that it fills along the whole macro and then overflows where the wires turn at the corner,
# as at the bins' east edges. Lanes under 1.5 um get a routing blockage on the layers that run along
# that edge.
set gcell 7.2
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set vertical_layers {}
set horizontal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend vertical_layers $layer
  } else {
    lappend horizontal_layers $layer
  }
}
proc lane_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [lane_um [$box xMin]]
  set right [lane_um [$box xMax]]
  set bottom [lane_um [$box yMin]]
  set top [lane_um [$box yMax]]
  set edges [list \
    $vertical_layers [expr {floor($left / $gcell) * $gcell}] $bottom $left $top \
    $vertical_layers $right $bottom [expr {ceil($right / $gcell) * $gcell}] $top \
    $horizontal_layers $left [expr {floor($bottom / $gcell) * $gcell}] $right $bottom \
    $horizontal_layers $left $top $right [expr {ceil($top / $gcell) * $gcell}]]
  foreach {layers x1 y1 x2 y2} $edges {
    set lane [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$lane <= 0.0 || $lane >= 1.5} continue
    foreach layer $layers {
      odb::dbObstruction_create $block $layer [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
        [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
    }
    incr lanes
  }
}
puts "lanes beside macros blocked: $lanes"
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
# The router writes the congestion report only when a gcell overflows, so the first route's report
# goes first, and the count that detailed routing checks is written either way.
set congestion_report $build/reports/global_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflows 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflows [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set count [open $build/reports/global_route_overflow.txt w]
puts $count $overflows
close $count
puts "global route overflow: $overflows gcell edges"

# Antennas
# The diodes go in now, while the routes can still make way for them.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing
save_stage 8_global_route.odb
