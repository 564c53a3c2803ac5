# Timing model of the routed level at one corner for the hand-off, on that corner's parasitics
set level $::env(FLOW_LEVEL)
# The top's settings loop over the corners, so the corner is read after them.
source flow/$level/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_HANDOFF_DIR)
set block_views $::env(FLOW_BLOCK_VIEWS)
source flow/common/handoff_libs.tcl

foreach lib $handoff_libs {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $out/${design_top}_$corner.spef

# The level above drives the ports with its own cells, so the model comes from the functional
# constraints without the driving cells, which would otherwise be counted twice.
set source [open constraints/$level.func.sdc]
set copy_file $::env(FLOW_HANDOFF_WORK)/$level.liberty.$corner.sdc
set copy [open $copy_file w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $copy_file

write_timing_model $out/${design_top}_$corner.lib
