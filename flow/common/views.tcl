# Block views for the level above: abstract LEF and one corner's timing model
set corners [list $::env(FLOW_CORNER)]
source flow/common/setup.tcl
read_db $build/6_place.odb

# The level above drives these ports with its own cells, so the views come from a copy of the
# constraints without the driving cells, which would otherwise be counted twice.
set source [open $flow_sdc]
set copy [open $build/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -corner [lindex $corners 0] $build/${design_top}_[lindex $corners 0].lib
if {[lindex $corners 0] eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
}
