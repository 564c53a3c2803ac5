# Synthesis of a metal-only ECO's cones onto the kinds of spare gate that the routed top carries,
# run as: gatesyn tools/metal_patch_synth.tcl TOP OUT KINDS FILES..
lassign $argv top out kinds
set files [lrange $argv 3 end]

set_thread_count 4
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use [get_lib_cells *]
unset_dont_use $kinds
set_design_rules -same_polarity
set_port_buffer -none

read_rtl -top $top {*}$files
synthesize
report_cell_usage
write_netlist $out
