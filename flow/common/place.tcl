# Detailed placement with timing repair at the slow and fast corners
source flow/common/setup.tcl
open_stage 5_scan_stitch.odb

# Every port that switches gets a buffer of its own, which repair leaves in place.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin -max_wire_length $max_wire_length
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage_timing

# Static drop estimate at the slow corner, fed from the top straps
set block [ord::get_db_block]
foreach net $supply_nets {
  set voltage [expr {[[$block findNet $net] getSigType] eq "POWER" ? 1.08 : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -source_type STRAPS -corner slow
}

save_stage 6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
