// Run sequencer and shared run sums (E2) of the raster engine.
// The sequencer walks the rows of a record's group span upward and the runs of each row left to right, one run
// a cycle, and takes the next record in the cycle after its last run. For each run it forms the along, along
// less length and across sums of the run's first pixel by steps from the record's first run, and every lane
// then offsets them by its own step.
module engine_sequencer
  import rast_pkg::*;
#(
  localparam int GROUPS = (LANES + 3) / 4
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     record_valid,
  input  logic [RUN_BITS-1:0]      start_run,
  input  logic [4:0]               start_row,

  input  logic signed [28:0]       e1_along,
  input  logic signed [29:10]      e1_along_end,
  input  logic signed [28:0]       e1_across,
  input  logic signed [15:0]       e1_along_direction_x,
  input  logic signed [15:0]       e1_across_direction_y,
  input  logic [3:0]               e1_direction_sign_x,
  input  logic [1:0]               e1_direction_sign_y,
  input  logic signed [21:0]       e1_row_step_along,
  input  logic signed [21:0]       e1_row_step_across,
  input  logic [31:0]              e1_column_mask,
  input  logic [5:0]               e1_box_row_low,
  input  logic [5:0]               e1_box_row_high,
  input  logic [RUN_BITS-1:0]      e1_run_first,
  input  logic [RUN_BITS-1:0]      e1_run_last,
  input  logic [4:0]               e1_row_last,

  output logic                     e1_valid,
  output logic                     e1_first,

  output logic                     e2_valid,
  output logic                     e2_first,
  output logic signed [28:0]       e2_along [GROUPS],
  output logic signed [29:10]      e2_along_end [GROUPS],
  output logic signed [28:0]       e2_across [GROUPS],
  output logic [LANES-1:0]         e2_lane_mask,
  output logic                     e2_box_row,
  output logic [3:0]               e2_row_select_low,
  output logic [7:0]               e2_row_select_high,
  output logic [RUNS_PER_ROW-1:0]  e2_run_select
);

  localparam int LANE_BITS = $clog2(LANES);

  // Walk
  logic                    e1_walk_clk;
  logic [RUN_BITS-1:0]     e1_run;
  logic [RUNS_PER_ROW-1:0] e1_run_select;
  logic [4:0]              e1_row;
  logic                    row_done;

  clock_gate u_e1_gate (
    .clk(core_clk),
    .enable(record_valid || e1_valid),
    .test_enable(scan_en),
    .gated_clk(e1_walk_clk)
  );

  assign row_done = e1_run == e1_run_last;

  always_ff @(posedge e1_walk_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_valid <= 1'b0;
      e1_first <= 1'b0;
      e1_run <= '0;
      e1_run_select <= '0;
      e1_row <= '0;
    end else if (record_valid) begin
      e1_valid <= 1'b1;
      e1_first <= 1'b1;
      e1_run <= start_run;
      e1_run_select <= RUNS_PER_ROW'(1) << start_run;
      e1_row <= start_row;
    end else begin
      e1_first <= 1'b0;
      if (row_done) begin
        e1_run <= e1_run_first;
        e1_run_select <= RUNS_PER_ROW'(1) << e1_run_first;
        e1_row <= e1_row + 5'd1;
        if (e1_row == e1_row_last)
          e1_valid <= 1'b0;
      end else begin
        e1_run <= e1_run + 1'b1;
        e1_run_select <= e1_run_select << 1;
      end
    end
  end

  // Run sums by steps
  // The record's sums are those of its first run. A run adds the column step to the run before it, and the
  // first run of a row adds the setup's row step, which leads back from the last run of the row before. The
  // column steps take their sign extension from copies of the direction signs, two for each adder, so that
  // no sign bit drives a whole adder.
  logic signed [28:0]  column_step_along;
  logic signed [29:10] column_step_along_end;
  logic signed [28:0]  column_step_across;
  logic signed [28:0]  next_along;
  logic signed [29:10] next_along_end;
  logic signed [28:0]  next_across;
  logic signed [28:0]  run_along;
  logic signed [29:10] run_along_end;
  logic signed [28:0]  run_across;

  always_comb begin
    column_step_along = 29'(e1_along_direction_x) << LANE_BITS;
    column_step_along_end = 20'(e1_along_direction_x >>> (10 - LANE_BITS));
    column_step_across = 29'(e1_across_direction_y) << LANE_BITS;
    for (int i = 15 + LANE_BITS; i < 29; i++) begin
      column_step_along[i] = e1_direction_sign_x[i < 23 + LANE_BITS / 2 ? 0 : 1];
      column_step_across[i] = e1_direction_sign_y[i < 23 + LANE_BITS / 2 ? 0 : 1];
    end
    for (int i = 15 + LANE_BITS; i < 30; i++)
      column_step_along_end[i] = e1_direction_sign_x[i < 23 + LANE_BITS / 2 ? 2 : 3];
  end

  // One adder for each sum, with the row step selected into it at a new row. The along and along less length
  // sums differ by a multiple of 2^10, so they share their low ten bits, which only the along sums hold. A
  // select reaches each bit that it steers in both polarities, so each select register steers at most ten
  // bits.
  (* keep *) logic [7:0] e1_first_select;
  (* keep *) logic [7:0] e1_row_select;

  always_ff @(posedge e1_walk_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_first_select <= '0;
      e1_row_select <= '0;
    end else if (record_valid) begin
      e1_first_select <= '1;
      e1_row_select <= '0;
    end else begin
      e1_first_select <= '0;
      e1_row_select <= {8{row_done}};
    end
  end

  logic signed [28:0]  step_along;
  logic signed [29:10] step_along_end;
  logic signed [28:0]  step_across;
  logic [10:0]         along_low;

  always_comb begin
    for (int i = 0; i < 29; i++) begin
      step_along[i] = e1_row_select[i / 10] ? e1_row_step_along[i < 22 ? i : 21] : column_step_along[i];
      step_across[i] = e1_row_select[5 + i / 10] ? e1_row_step_across[i < 22 ? i : 21] : column_step_across[i];
    end
    for (int i = 10; i < 30; i++)
      step_along_end[i] = e1_row_select[3 + (i - 10) / 10] ? e1_row_step_along[i < 22 ? i : 21]
                                                           : column_step_along_end[i];
  end

  assign along_low = {1'b0, e2_along[0][9:0]} + {1'b0, step_along[9:0]};
  assign next_along = {19'(e2_along[0][28:10]) + 19'(step_along[28:10]) + 19'(along_low[10]), along_low[9:0]};
  assign next_along_end = e2_along_end[0] + step_along_end + 20'(along_low[10]);
  assign next_across = e2_across[0] + step_across;

  always_comb begin
    for (int i = 0; i < 29; i++) begin
      run_along[i] = e1_first_select[i / 10] ? e1_along[i] : next_along[i];
      run_across[i] = e1_first_select[5 + i / 10] ? e1_across[i] : next_across[i];
    end
    for (int i = 10; i < 30; i++)
      run_along_end[i] = e1_first_select[3 + (i - 10) / 10] ? e1_along_end[i] : next_along_end[i];
  end

  // Run stage registers
  logic e2_clk;

  clock_gate u_e2_gate (
    .clk(core_clk),
    .enable(e1_valid),
    .test_enable(scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
      e2_first <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_first <= e1_valid && e1_first;
    end
  end

  // Lane mask, the run's part of the column mask
  logic [LANES-1:0] lane_mask;

  always_comb begin
    lane_mask = '0;
    for (int run = 0; run < RUNS_PER_ROW; run++)
      lane_mask = lane_mask | (e1_run_select[run] ? e1_column_mask[run * LANES +: LANES] : '0);
  end

  always_ff @(posedge e2_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_lane_mask <= '0;
      e2_box_row <= 1'b0;
      e2_row_select_low <= '0;
      e2_row_select_high <= '0;
      e2_run_select <= '0;
    end else begin
      e2_lane_mask <= lane_mask;
      e2_box_row <= 6'(e1_row) >= e1_box_row_low && 6'(e1_row) < e1_box_row_high;
      e2_row_select_low <= 4'b0001 << e1_row[1:0];
      e2_row_select_high <= 8'b0000_0001 << e1_row[4:2];
      e2_run_select <= e1_run_select;
    end
  end

  // One copy of the run sums for every four lanes
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    (* keep *) logic signed [28:0] e2_along_copy;
    (* keep *) logic signed [29:10] e2_along_end_copy;
    (* keep *) logic signed [28:0] e2_across_copy;

    always_ff @(posedge e2_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        e2_along_copy <= '0;
        e2_along_end_copy <= '0;
        e2_across_copy <= '0;
      end else begin
        e2_along_copy <= run_along;
        e2_along_end_copy <= run_along_end;
        e2_across_copy <= run_across;
      end
    end

    assign e2_along[group] = e2_along_copy;
    assign e2_along_end[group] = e2_along_end_copy;
    assign e2_across[group] = e2_across_copy;
  end

endmodule
