# Synthesis of a part of a level for an ECO, with the level's library, rules and register policy,
# run as: gatesyn tools/eco_synth.tcl LEVEL OUT TOP SDC BOXES FILES..
# TOP is the module to synthesize, SDC its constraints and BOXES the modules left as boxes.
lassign $argv level out top sdc eco_boxes
set files [lrange $argv 5 end]
source flow/$level/settings.tcl

set_thread_count 4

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

set_dont_use [concat $dont_use sg13g2_sdf*]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach block [concat $hard_blocks [split $eco_boxes ,]] {
  lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage
write_netlist $out/synth.v
