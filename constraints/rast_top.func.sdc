# Top level, functional mode

# Clocks
# The register port's fabric clock has no phase relation to the core clock.
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name ahb_clk -period 20.0 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ahb_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Scan is off in this mode, so the scan muxes pass functional data, the clock gates follow their
# enables and the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# Primitive stream, west edge
set_input_delay {*}$core_outside -max 3.9 [get_ports {prim_valid prim_first prim_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {prim_valid prim_first prim_data*}]
set_output_delay {*}$core_outside -max 3.9 [get_ports prim_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports prim_ready]

# Formatter, east edge
set_input_delay {*}$core_outside -max 3.5 [get_ports {fmt_band_release fmt_req fmt_addr*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fmt_band_release fmt_req fmt_addr*}]
set_output_delay {*}$core_outside -max 4.3 [get_ports {fmt_band_valid fmt_rvalid fmt_rdata*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fmt_band_valid fmt_rvalid fmt_rdata*}]

# Register port, west edge
# The fabric releases ahb_rst_n synchronously to ahb_clk and the register file takes it directly,
# so its release is a recovery check within the same 11 ns as the other AHB inputs.
set_input_delay {*}$ahb_outside -max 11.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n}]
set_output_delay {*}$ahb_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Core reset
# core_rst_n is asynchronous and only clears and releases the two stages of the core's reset
# synchronizer, which sits by the west pins. The input delay of 0 makes its wire a timed path, and
# 3 ns bounds that wire and its buffers in place of a check against core_clk.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The release is retimed by the synchronizer, so the port has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# Only control and status cross: levels through two-flop synchronizers, the error clear as a
# four-phase handshake whose bits are held while its request crosses, and the band count in Gray
# code. Each path is bounded by one core_clk period, so at most one Gray bit is in flight at a
# capture and held data settles before the request that qualifies it.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The synchronizers' first stages may go metastable by design, so no hold relation applies across.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# Scan ports
# Scan data moves only in shift, but the ports keep a 2 ns budget here too, the engines' own, so that
# no port goes untimed in this mode. The last chain is the register file's, on ahb_clk.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ahb_scan_names [list "scan_in\[$last_chain\]" "scan_out\[$last_chain\]"]
set core_scan_inputs [lmap port [get_ports scan_in*] { expr {[get_full_name $port] in $ahb_scan_names ? [continue] : $port} }]
set core_scan_outputs [lmap port [get_ports scan_out*] { expr {[get_full_name $port] in $ahb_scan_names ? [continue] : $port} }]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 2.0 [get_ports [lindex $ahb_scan_names 0]]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports [lindex $ahb_scan_names 0]]
set_output_delay {*}$ahb_outside -max 2.0 [get_ports [lindex $ahb_scan_names 1]]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports [lindex $ahb_scan_names 1]]
