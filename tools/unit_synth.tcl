# Synthesis of one level with its module hierarchy kept, for the unit accounting, run as:
# gatesyn tools/unit_synth.tcl LEVEL OUT FILES..
lassign $argv level out
set files [lrange $argv 2 end]
source flow/$level/settings.tcl

set_thread_count 4

# Slow corner, with the layers for wire estimates, as in synth.tcl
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

# Every module stays with the ports of its text and is built once on its own, so that each cell
# belongs to the module whose RTL made it. With -across, logic moved over the borders: the lanes'
# squares and compares landed in the bitmap module, about 6,000 cells away from their unit.
set_keep_hierarchy -all -ports

set boxes {}
foreach block $hard_blocks {
  lappend boxes -blackbox $block
}
read_rtl -top $design_top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $flow_sdc

file mkdir $out
synthesize
report_results
write_netlist $out/units.v
write_cell_counts -netlist $out/units.v -top $design_top $out/unit_counts.txt
