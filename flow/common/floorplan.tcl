# Floorplan stage: outline, macros and pins from the level's script
source flow/common/setup.tcl
open_stage synth.v

source flow/$level/floorplan.tcl

# Nothing may move from here on
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not placed and fixed"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}

report_design_area
save_stage 1_floorplan.odb
