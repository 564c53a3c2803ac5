# Start of the ECO: release 1.1's routed top before fill, and its netlist for the difference
read_db $::env(ECO_START)
write_db $::env(FLOW_BUILD)/0_start.odb
write_verilog $::env(FLOW_BUILD)/start.v
write_def $::env(FLOW_BUILD)/0_start.def
