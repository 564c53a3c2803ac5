// Release 1.4's changed cones at their cut points in release 1.3's routed top.
// Each input is a net that the routed top already carries, and each output drives a spare flop's D
// pin or takes over the loads of a release 1.3 net, so the cones map onto spare gates alone.
module stop_on_error_cones (
  // register file, ahb_clk
  input  logic write_control,
  input  logic write_data,
  input  logic stop_on_error,
  input  logic [4:1] read_select,
  input  logic read_data_old,
  output logic stop_on_error_next,
  output logic read_data,

  // core, core_clk
  input  logic hold_sync,
  input  logic stop_sync,
  input  logic [3:0] errors,
  output logic band_hold
);

  // CONTROL bit 1
  assign stop_on_error_next = write_control ? write_data : stop_on_error;

  // Read data bit 1. Release 1.3's bit is low whenever only read_select[1] is high, and the later
  // selects keep their priority over CONTROL.
  assign read_data = read_data_old || (read_select[1] && !read_select[2] && !read_select[3] && !read_select[4] && stop_on_error);

  // band hold
  assign band_hold = hold_sync || (stop_sync && errors != 4'b0000);

endmodule
