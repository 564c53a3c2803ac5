# Power grid stage: the level's grid, then a check of every supply net
source flow/common/setup.tcl
open_stage 2_scan_swap.odb

source flow/$level/pdn.tcl
global_connect

foreach net $supply_nets {
  check_power_grid -net $net
}

save_stage 3_pdn.odb
