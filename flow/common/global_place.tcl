# Global placement stage
source flow/common/setup.tcl
open_stage 3_pdn.odb

# Placement weights nets by timing but leaves the netlist as it is; buffering and sizing wait for
# the repair after scan stitching, so this database still shows the floorplan's utilization.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place.odb
