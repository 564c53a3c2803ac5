# Antenna diodes at the engines' edges
# The engine's abstract LEF states no gate area, so the router cannot see an antenna on a net that
# crosses its edge. Every engine input gets a diode just outside the edge beside its pin, and every
# gate that an engine output drives gets one beside it.

proc ::diode_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set halo 10.0
set diodes {}

proc ::add_diode {net x y} {
  upvar 1 block block diode_master diode_master diodes diodes dbu dbu
  set inst [odb::dbInst_create $block $diode_master engine_antenna_[llength $diodes]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # A diode changes nothing that the reset trees' hold on their nets protects.
  set fixed [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $fixed
  lappend diodes $inst
}

foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ni $::hard_blocks} continue
  set edge [$engine getBBox]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [::diode_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [::diode_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      if {$x - [::diode_um [$edge xMin]] < [::diode_um [$edge xMax]] - $x} {
        set x [expr {[::diode_um [$edge xMin]] - $halo - 2.0}]
      } else {
        set x [expr {[::diode_um [$edge xMax]] + $halo + 0.5}]
      }
      ::add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        ::add_diode $net [::diode_um $x] [::diode_um $y]
      }
    }
  }
}

# A diode that lands in a fence joins the fence's group, so legalizing keeps it there.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $diodes {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}
puts "engine antenna diodes: [llength $diodes]"

global_connect
detailed_placement
check_placement -verbose
