# Flop fanout after placement, counted through buffers and inverters to the first logic input
source scripts/layout.tcl

set limit 24

# Clock pins are left out, since a flop that drives one is a clock divider and not data fanout.
# The scan data and scan enable pins (SCD, SCE) are left out, since the chain is a test path that
# only runs in shift.
set scan_pins {SCD SCE}

proc sinks {net visited} {
  upvar $visited seen
  if {[dict exists $seen $net]} {
    return 0
  }
  dict set seen $net 1
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet] seen]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ni $::scan_pins && ![is_clock_pin $iterm]} {
      incr count
    }
  }
  return $count
}

set flops [register_instances]
if {![llength $flops]} {
  cannot_run "$layout has no flops"
}

set worst ""
set worst_count -1
set over 0
foreach flop $flops {
  set count 0
  set visited [dict create]
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sinks [$iterm getNet] visited]
    }
  }
  if {$count > $limit} {
    miss "[plain [$flop getName]] drives $count sinks"
    incr over
  }
  if {$count > $worst_count} {
    set worst_count $count
    set worst [plain [$flop getName]]
  }
}

puts "flop fanout: $worst_count sinks at $worst, limit $limit, $over of [llength $flops] flops over"
finish "flop fanout"
