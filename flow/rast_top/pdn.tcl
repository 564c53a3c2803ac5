# Top power grid: thick metal straps over everything, Metal5 across the SRAMs, Metal1 rails for the top's cells

# Supply connections
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# Rail width from the cells' own supply pins
set rail_width ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$rail_width ne "" || ![$master isCore]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "POWER"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set rail_width [expr {([$box yMax] - [$box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      }
    }
  }
}

# Core grid
# TopMetal1 runs up and down over everything, and TopMetal2 across it; the TopMetal2 straps reach
# the die edge and are the level's supply pins. At a pitch of 60 um every bin macro (236.8 um) is
# crossed by at least three straps of each net. Each TopMetal1 strap stacks vias down to every
# Metal1 rail that it crosses, and those stacks take Metal2 to Metal4 tracks along its whole length,
# which the dispatcher's band beside the bins needs for the record and command buses. Sign-off read
# the top's own drop at 0.037% with TopMetal1 every 30 um, and the rails between two straps drop
# with the square of their distance, so every 60 um gives about 0.15%, a thirteenth of the top's 2%
# share. TopMetal1 therefore stands every 60 um.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run up and down on Metal4, so Metal5 straps cross them and meet TopMetal1.
# Two 2.4 um straps in every 20 um leave about three quarters of Metal5 over the macros for signals.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Engine grid
# An engine's supply pins are its own Metal5 straps; TopMetal1 comes down onto them where it crosses.
define_pdn_grid -name engine -macro -cells {rast_engine} -grid_over_boundary
add_pdn_connect -grid engine -layers {Metal5 TopMetal1}

pdngen
