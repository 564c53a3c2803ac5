# Engine power grid: Metal1 rails, Metal4 straps, Metal5 straps that are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Strap pitch
# The top feeds every Metal5 strap from TopMetal1, so the drop inside the engine is what the
# Metal4 straps and the Metal1 rails between them add, and the rails dominate. At placement, with
# 75 mW at the slow corner and the timer's default activity, a Metal4 pair every 60 um dropped
# 2.6%, every 30 um 1.0% and every 20 um 0.7%. Sign-off, with the workload's activity, read 0.032%
# with pairs every 20 um, so every 40 um gives about 0.08% (the placement runs' ratio), over ten
# times inside the engine's 1% share. The smaller outline of release 1.1 overflowed global routing
# on Metal2 and Metal4 with pairs every 20 um, and each pair with its via stacks takes about six
# vertical tracks, so the pairs stand about 40 um apart, 1 um wide. Metal5 straps stand about
# 40 um apart and are wide enough for the top's vias. Both are spread evenly over the core, on the
# tracks of their layers.
set core [[ord::get_db_block] getCoreArea]
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $unit}]
set core_height [expr {double([$core dy]) / $unit}]
set vertical_pitch [expr {0.48 * round($core_width / round($core_width / 40.0) / 0.48)}]
set horizontal_pitch [expr {0.42 * round($core_height / round($core_height / 40.0) / 0.42)}]

define_pdn_grid -name engine -voltage_domains Core -pins Metal5
add_pdn_stripe -grid engine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid engine -layer Metal4 -width 1.0 -spacing 4.0 \
  -pitch $vertical_pitch -offset [expr {0.48 * round($vertical_pitch / 2 / 0.48)}]
add_pdn_stripe -grid engine -layer Metal5 -width 2.2 -spacing 4.0 \
  -pitch $horizontal_pitch -offset [expr {0.42 * round($horizontal_pitch / 2 / 0.42)}] -extend_to_boundary
add_pdn_connect -grid engine -layers {Metal1 Metal4}
add_pdn_connect -grid engine -layers {Metal4 Metal5}
pdngen
