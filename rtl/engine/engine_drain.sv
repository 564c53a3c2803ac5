// Drain of the engine's bitmap: reads one row a cycle into the row register while the band writer takes them.
module engine_drain (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        drain_accept,
  input  logic [4:0]  drain_tile,
  input  logic        drain_band,
  output logic        drain_pending,

  output logic        read_valid,
  output logic [3:0]  read_select_low,
  output logic [7:0]  read_select_high,
  input  logic [31:0] read_data,

  output logic        row_valid,
  input  logic        row_ready,
  output logic [31:0] row_data,
  output logic [4:0]  row_tile,
  output logic [4:0]  row_index,
  output logic        row_band
);

  logic       active;
  logic [4:0] count;
  logic       active_next;
  logic       row_valid_next;

  assign read_valid = active && (!row_valid || row_ready);
  assign active_next = drain_accept || (active && !(read_valid && count == 5'd31));
  assign row_valid_next = read_valid || (row_valid && !row_ready);
  assign drain_pending = active_next || row_valid_next;

  // Command
  logic command_clk;

  clock_gate u_command_gate (
    .clk(core_clk),
    .enable(drain_accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_tile <= '0;
      row_band <= 1'b0;
    end else begin
      row_tile <= drain_tile;
      row_band <= drain_band;
    end
  end

  // Row pointer
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk(core_clk),
    .enable(drain_accept || read_valid),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      count <= '0;
      read_select_low <= '0;
      read_select_high <= '0;
    end else if (drain_accept) begin
      active <= 1'b1;
      count <= '0;
      read_select_low <= 4'b0001;
      read_select_high <= 8'b0000_0001;
    end else begin
      active <= active_next;
      count <= count + 5'd1;
      read_select_low <= {read_select_low[2:0], read_select_low[3]};
      if (read_select_low[3])
        read_select_high <= {read_select_high[6:0], read_select_high[7]};
    end
  end

  // Row register
  logic row_clk;

  clock_gate u_row_gate (
    .clk(core_clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_data <= '0;
      row_index <= '0;
    end else begin
      row_data <= read_data;
      row_index <= count;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= row_valid_next;
  end

endmodule
