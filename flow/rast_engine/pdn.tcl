# Engine power grid: Metal1 rails, Metal4 straps, Metal5 straps that are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Strap pitch
# The top feeds every Metal5 strap from TopMetal1, so the drop inside the engine is what the
# Metal4 straps and Metal1 rails add. At about 30 mA for the engine, 12 mV (1%) allows a Metal4
# pair every 60 um or so and a Metal5 pair every 40 um or so. Both are spread evenly over the core,
# on the tracks of their layers.
set core [[ord::get_db_block] getCoreArea]
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $unit}]
set core_height [expr {double([$core dy]) / $unit}]
set strap_width 2.2
set vertical_pitch [expr {0.48 * round($core_width / round($core_width / 60.0) / 0.48)}]
set horizontal_pitch [expr {0.42 * round($core_height / round($core_height / 40.0) / 0.42)}]

define_pdn_grid -name engine -voltage_domains Core -pins Metal5
add_pdn_stripe -grid engine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid engine -layer Metal4 -width $strap_width -spacing 4.0 \
  -pitch $vertical_pitch -offset [expr {0.48 * round($vertical_pitch / 2 / 0.48)}]
add_pdn_stripe -grid engine -layer Metal5 -width $strap_width -spacing 4.0 \
  -pitch $horizontal_pitch -offset [expr {0.42 * round($horizontal_pitch / 2 / 0.42)}] -extend_to_boundary
add_pdn_connect -grid engine -layers {Metal1 Metal4}
add_pdn_connect -grid engine -layers {Metal4 Metal5}
pdngen
