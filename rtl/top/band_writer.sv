// Band writer.
// Each bitmap macro is granted to one engine for the whole 32-row drain, so
// rows are written in consecutive cycles and two engines that meet on a macro
// fall a drain apart. Among waiting engines the lowest-numbered one that did
// not have the macro's last grant wins. Rows are written through registers
// beside the macros, and the cycle in which a drain's last row is written is
// reported to the band control.
module band_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      row_valid,
  output logic [3:0]      row_ready,
  input  logic [3:0][31:0] row_data,
  input  logic [3:0][4:0] row_tile,
  input  logic [3:0][4:0] row_index,
  input  logic [3:0]      row_band,

  output logic [3:0]      write,
  output logic [3:0][8:0] write_address,
  output logic [3:0][31:0] write_data,
  output logic [3:0]      drain_written
);

  // macro m holds buffer m / 2 and tile parity m % 2, and its owner keeps
  // the last grant after the drain
  logic [3:0]      busy;
  logic [3:0]      owned;
  logic [1:0]      owner [4];
  logic [1:0]      wanted [4];
  logic [3:0]      request [4];
  logic [3:0]      grant [4];
  logic [1:0]      grant_engine [4];
  logic [3:0]      granted;
  logic [3:0]      handover;
  logic [3:0]      row_last;
  logic [3:0]      macro_handover;
  logic [3:0]      macro_release;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      wanted[engine] = {row_band[engine], row_tile[engine][0]};
      handover[engine] = row_valid[engine] && row_ready[engine];
      row_last[engine] = row_index[engine] == 5'd31;
    end

    for (int macro = 0; macro < 4; macro++) begin
      logic [3:0] others;

      for (int engine = 0; engine < 4; engine++) begin
        request[macro][engine] = !busy[macro] && row_valid[engine] && !row_ready[engine]
            && wanted[engine] == 2'(macro);
      end
      others = request[macro] & ~(4'(owned[macro]) << owner[macro]);
      if (others != 4'd0) begin
        grant[macro] = others & (~others + 4'd1);
      end else begin
        grant[macro] = request[macro] & (~request[macro] + 4'd1);
      end

      grant_engine[macro] = '0;
      for (int engine = 3; engine >= 0; engine--) begin
        if (grant[macro][engine]) begin
          grant_engine[macro] = 2'(engine);
        end
      end

      macro_handover[macro] = busy[macro] && handover[owner[macro]];
      macro_release[macro] = macro_handover[macro] && row_last[owner[macro]];
    end

    granted = grant[0] | grant[1] | grant[2] | grant[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      owned <= '0;
      row_ready <= '0;
      write <= '0;
      drain_written <= '0;
      for (int macro = 0; macro < 4; macro++) begin
        owner[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        if (grant[macro] != 4'd0) begin
          busy[macro] <= 1'b1;
          owned[macro] <= 1'b1;
          owner[macro] <= grant_engine[macro];
        end else if (macro_release[macro]) begin
          busy[macro] <= 1'b0;
        end
      end

      for (int engine = 0; engine < 4; engine++) begin
        if (granted[engine]) begin
          row_ready[engine] <= 1'b1;
        end else if (handover[engine] && row_last[engine]) begin
          row_ready[engine] <= 1'b0;
        end
      end

      write <= macro_handover;
      drain_written <= macro_release;
    end
  end

  // write registers beside the macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic       write_clk;
    logic [8:0] address;
    logic [31:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(macro_handover[macro]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      address <= {row_tile[owner[macro]][4:1], row_index[owner[macro]]};
      data <= row_data[owner[macro]];
    end

    assign write_address[macro] = address;
    assign write_data[macro] = data;
  end

endmodule
