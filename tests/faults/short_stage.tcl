# deliberate test bug: every E1 register of the placed engine takes its own output, so the stage
# loses its logic and its paths shrink to one flop.
set ::env(CHECK_LEVEL) rast_engine
set ::env(CHECK_LAYOUT) build/rast_engine/6_place.def
source scripts/layout.tcl

set shorted 0
foreach inst [register_instances] {
  if {![regexp {(?:^|[./])e1_[^./]*$} [plain [$inst getName]]]} continue
  set data [$inst findITerm D]
  $data disconnect
  $data connect [[$inst findITerm Q] getNet]
  incr shorted
}
write_def $layout
puts "shorted $shorted E1 registers"
