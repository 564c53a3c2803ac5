# Metal-only ECO, the fixed top: checks of the spliced layout, its final database, DEF, netlist and
# parasitics, and the timing of the paths through the fix
source flow/common/setup.tcl
source eco/metal_session.tcl

read_layout $build/3_spliced.def

check_placement -verbose
check_antennas -report_file $build/reports/metal_eco_antennas.rpt
detailed_route -check_only -output_drc $build/reports/metal_eco_drc.rpt
wiring_check

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build/final.v
extract_parasitics -for_timing
write_spef $build/final.spef
report_stage_timing

# Paths through the new nets, at both corners
set nets [get_nets eco_*]
report_checks -path_delay max -through $nets -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $build/reports/metal_eco_setup_paths.rpt
report_checks -path_delay min -through $nets -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $build/reports/metal_eco_hold_paths.rpt
foreach corner $corners {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $nets -path_delay $delay -corner $corner] 0]
    lappend slacks [get_property $path slack]
  }
  puts [format "eco: %s corner, paths through the fix: setup slack %.3f ns, hold slack %.3f ns" $corner {*}$slacks]
}
