// Primitive store: two band buffers of two 256x64 macros, low and high record halves
module prim_store (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_record,

  input  logic         read,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  input  logic         capture,
  output logic [127:0] record
);

  import rast_pkg::*;

  // The capture registers leave out hy and bit 127, which the dispatcher
  // never sends on.
  localparam int HIGH_BITS = 127 - REC_RECT;

  logic [1:0][REC_HY-1:0]    captured;
  logic [1:0][HIGH_BITS-1:0] captured_high;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic         macro_write;
    logic         macro_read;
    logic [7:0]   address;
    logic [127:0] macro_data;
    logic         capture_enable;
    logic         capture_clk;
    logic [REC_HY-1:0]    data;
    logic [HIGH_BITS-1:0] data_high;

    assign macro_write = write && write_buffer == 1'(buffer);
    assign macro_read = read && read_buffer == 1'(buffer);
    assign address = macro_write ? write_address : read_address;

    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x64 u_records (
        .clk(clk),
        .write(macro_write),
        .read(macro_read),
        .address(address),
        .write_data(write_record[64 * half +: 64]),
        .read_data(macro_data[64 * half +: 64])
      );
    end

    // capture registers
    assign capture_enable = capture && read_buffer == 1'(buffer);

    clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data <= macro_data[REC_HY-1:0];
      data_high <= macro_data[REC_RECT +: HIGH_BITS];
    end

    assign captured[buffer] = data;
    assign captured_high[buffer] = data_high;
  end

  assign record = {1'b0, captured_high[read_buffer], HALF_BITS'(0), captured[read_buffer]};

endmodule
