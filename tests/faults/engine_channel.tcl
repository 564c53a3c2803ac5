# deliberate test bug: the second engine of the placed top sits 10 um higher, so the channel below
# it widens past 30 um. FAULT_LAYOUT names another layout of the top, such as the ECO's final DEF.
set ::env(CHECK_LEVEL) rast_top
set ::env(CHECK_LAYOUT) build/rast_top/5_scan_stitch.def
if {[info exists ::env(FAULT_LAYOUT)]} {
  set ::env(CHECK_LAYOUT) $::env(FAULT_LAYOUT)
}
source scripts/layout.tcl

set engines [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rast_engine" ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
set engine [lindex $engines 1 0]
lassign [$engine getLocation] x y
set status [$engine getPlacementStatus]
$engine setPlacementStatus PLACED
$engine setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
$engine setPlacementStatus $status
write_def $layout
puts "moved [plain [$engine getName]] up by 10 um"
