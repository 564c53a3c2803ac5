# Global placement stage
source flow/common/setup.tcl
open_stage 3_pdn.odb

global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place.odb
