# Raster engine, scan capture mode

# Core clock at the tester's rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Capture holds scan_mode high and scan_en low, so every flop takes its functional input and every
# clock gate follows its enable, as in the functional mode but at the tester's period.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port, tester budget
# In capture the top's reset bypass passes the tester's core_rst_n straight to the engines, so its
# release is a recovery check like any other input.
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
