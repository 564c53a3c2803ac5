// The engine's 32 x 32 pixel bitmap, one clock gate a row.
// A write sets and clears pixels of one row by mask, a read presents one row and clears it. Rows are selected
// by two one-hot halves of the row number, so no select register drives a whole row of pixels. When a read and
// a write meet on one row, the read's clear wins and the write is lost.
module engine_bitmap (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_select_low,
  input  logic [7:0]  write_select_high,
  input  logic [31:0] set_mask,
  input  logic [31:0] clear_mask,

  input  logic        read_valid,
  input  logic [3:0]  read_select_low,
  input  logic [7:0]  read_select_high,
  output logic [31:0] read_data
);

  logic [31:0] read_terms [32];

  for (genvar row = 0; row < 32; row++) begin : g_row
    logic write_row;
    logic read_select;
    logic read_row;
    logic row_clk;
    logic [31:0] e4_pixels;

    assign write_row = write_valid && write_select_low[row % 4] && write_select_high[row / 4];
    assign read_select = read_select_low[row % 4] && read_select_high[row / 4];
    assign read_row = read_valid && read_select;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(write_row || read_row),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        e4_pixels <= '0;
      else if (read_row)
        e4_pixels <= '0;
      else
        e4_pixels <= set_mask | (e4_pixels & ~clear_mask);
    end

    assign read_terms[row] = read_select ? e4_pixels : '0;
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    for (int row = 0; row < 32; row++)
      read_data = read_data | read_terms[row];
  end

endmodule
