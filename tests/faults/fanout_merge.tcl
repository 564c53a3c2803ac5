# deliberate test bug: thirty logic loads of other nets are moved onto one flop of the placed engine,
# as if synthesis had merged a register's fanout copies into one.
set ::env(CHECK_LEVEL) rast_engine
set ::env(CHECK_LAYOUT) build/rast_engine/6_place.def
source scripts/layout.tcl

set flop [lindex [lsort [lmap inst [register_instances] { $inst getName }]] 0]
set net [[[$block findInst $flop] findITerm Q] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] ne "other" || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
      break
    }
  }
  if {$moved == 30} break
}
write_def $layout
puts "moved $moved loads onto [plain $flop]"
