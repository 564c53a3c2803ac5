# Top level, scan capture mode

# Clocks at the tester's rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ahb_clk -period 40.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ahb_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Capture holds scan_mode high and scan_en low: every flop takes its functional input, every clock
# gate follows its enable and core_rst_n still bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# Register port and its scan chain, tester budget
# The register file's chain is the last scan port bit.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ahb_inputs [concat [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n}] \
  [get_ports "scan_in\[$last_chain\]"]]
set ahb_outputs [concat [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}] [get_ports "scan_out\[$last_chain\]"]]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Every other port on core_clk, tester budget
# The tester drives core_rst_n directly here, so its release is a recovery check like any input.
set ahb_names [lmap port [concat $ahb_inputs $ahb_outputs] { get_full_name $port }]
set core_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in $ahb_names ? [continue] : $port} }]
set core_outputs [lmap port [all_outputs] { expr {[get_full_name $port] in $ahb_names ? [continue] : $port} }]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Clock crossings
# The tester gives the two clocks no fixed phase, so a capture across them is as asynchronous as in
# functional operation and goes through the same synchronizers. The crossings keep the functional bound.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The synchronizers' first stages may go metastable by design, so no hold relation applies across.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
