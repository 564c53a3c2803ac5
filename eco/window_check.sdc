# Window check alone, for the ECO's netlist edits
# It takes setup's S0 registers into the register beside the differences. The output delay keeps
# 3.5 ns of the cycle for the wires of cells placed among the start cells, which synthesis does not see.
create_clock -name core_clk -period 8.68
set_input_delay 1.2 -clock core_clk [all_inputs]
set_output_delay 3.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 [all_inputs]
set_load 0.01 [all_outputs]
