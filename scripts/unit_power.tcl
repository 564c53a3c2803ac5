# Workload power of every cell of a level's hierarchical netlist, typical corner, for the unit accounting
set netlist $::env(POWER_NETLIST)
set top $::env(POWER_TOP)
set out $::env(POWER_REPORT)

foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design $top
read_sdc $::env(POWER_SDC)

# Activity of the bench's workload run, simulated on this netlist, so that every cell pin is in it
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation
set annotation [open $out.annotation]
set text [read $annotation]
close $annotation
puts $text
if {![regexp {vcd\s+(\d+)} $text -> annotated] || $annotated == 0} {
  puts "Error: no pin took its activity from $::env(POWER_VCD)"
  exit 1
}
if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || $unannotated > 0} {
  puts "Error: pins without activity from the workload, see $out.annotation"
  exit 1
}
report_power -digits 5

# One line a leaf cell, which the accounting sums by unit
array set keys {}
set scene [sta::parse_scene keys]
set report [open $out w]
puts $report "unit W"
set total 0.0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage power
  puts $report "leaf [get_full_name $cell] $power"
  set total [expr {$total + $power}]
}
close $report
puts "unit power: [format %.4f [expr {$total * 1e3}]] mW over the leaf cells"
