# Synthesis of one level, run as: gatesyn tools/synth.tcl LEVEL OUT FILES..
lassign $argv level out
set files [lrange $argv 2 end]
source flow/$level/settings.tcl

set_thread_count 4

# Slow corner, with the layers for wire estimates
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[dict exists $macro_libs slow]} {
  foreach lib [dict get $macro_libs slow] {
    read_liberty $lib
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef -library $lef
}

# Scan flops come in after the floorplan, so synthesis maps to plain flops only.
set_dont_use [concat $dont_use sg13g2_sdf*]

# Registers keep their names and polarity for the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Blocks laid out at their own level stay instances of their views.
set boxes {}
foreach block $hard_blocks {
  lappend boxes -blackbox $block
}
read_rtl -top $design_top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $flow_sdc

file mkdir $out/equivalence
synthesize -stages $out/equivalence/stages
report_results
report_cell_usage
write_netlist $out/synth.v
write_reference $out/equivalence/reference.v
write_cell_counts -netlist $out/synth.v -top $design_top $out/synth_counts.txt

# Cells without buffers and ties, which layout adds and removes anyway
set counts [open $out/synth_counts.txt]
set cells 0
set logic 0
foreach line [split [read $counts] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+|rast_\w+)$} $line -> count cell]} {
    incr cells $count
    if {![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic $count
    }
  }
}
close $counts
puts "synthesis: $cells cells, $logic without buffers and ties"
