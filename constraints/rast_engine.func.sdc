# Raster engine, functional mode

# Core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Scan is off in this mode, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Dispatcher port, west edge
# The dispatcher's output registers sit beside our west edge, so a command leaves them about 0.5 ns
# after the clock and crosses under 100 um of wire and one buffer (0.3 ns at the slow corner).
# We allow 2.0 ns for that, which leaves the engine 6.4 ns for its input stage. rec_ready goes back
# into the dispatcher's engine select and record counter, which we give 4.0 ns of the period.
set_input_delay {*}$outside -max 2.0 [get_ports {rec_valid rec_drain rec_data* rec_tile* rec_group_* rec_band}]
set_input_delay {*}$outside -min 0.0 [get_ports {rec_valid rec_drain rec_data* rec_tile* rec_group_* rec_band}]
set_output_delay {*}$outside -max 4.0 [get_ports rec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rec_ready]

# Band writer port, east edge
# The band writer sits beside our east edge. Its grant register drives row_ready, and a drained row
# goes into its write register before the macro, so 2.0 ns covers wire, buffer and setup both ways.
set_input_delay {*}$outside -max 2.0 [get_ports row_ready]
set_input_delay {*}$outside -min 0.0 [get_ports row_ready]
set_output_delay {*}$outside -max 2.0 [get_ports {row_valid row_data* row_tile* row_index* row_band}]
set_output_delay {*}$outside -min 0.0 [get_ports {row_valid row_data* row_tile* row_index* row_band}]

# Core reset
# The top releases core_rst_n from its reset synchronizer in core_clk and buffers it to all four
# engines, so its release is timed here as recovery with 3.0 ns for that tree.
set_input_delay {*}$outside -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Scan ports
# Scan data moves only in shift, but the ports keep the band writer's budget here too, so that
# no port is left untimed in this mode.
set_input_delay {*}$outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
