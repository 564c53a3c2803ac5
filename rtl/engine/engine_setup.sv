// Per-record setup (E1) of the raster engine.
// It forms the record's along and across sums at the center of band pixel (0, 0) in sixteenths of the exact
// sums, the tile's column mask, the rectangle's row bounds and the run range that the sequencer walks. The
// results are the E1 coefficients, loaded once per record in the cycle after the port register takes it.
module engine_setup
  import rast_pkg::*;
#(
  localparam int RUN_COUNT_BITS = $clog2(1024 / LANES + 1)
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     record_valid,
  input  logic signed [15:0]       start_x,
  input  logic signed [15:0]       start_y,
  input  logic signed [15:0]       direction_x,
  input  logic signed [15:0]       direction_y,
  input  logic [LEN_BITS-1:0]      length,
  input  logic [HALF_BITS-1:0]     radius,
  input  logic                     rectangle,
  input  logic                     dark,
  input  logic [COL_BITS-1:0]      column_first,
  input  logic [COL_BITS-1:0]      column_last,
  input  logic [4:0]               tile,
  input  logic [2:0]               group_first,
  input  logic [2:0]               group_last,

  output logic [RUN_BITS-1:0]      start_run,
  output logic [4:0]               start_row,
  output logic [RUN_COUNT_BITS-1:0] run_count,

  output logic signed [28:0]       e1_along,
  output logic signed [28:0]       e1_across,
  output logic signed [15:0]       e1_direction_x,
  output logic signed [15:0]       e1_direction_y,
  output logic [LEN_BITS-1:0]      e1_length,
  output logic [HALF_BITS-1:0]     e1_radius,
  output logic                     e1_rectangle,
  output logic                     e1_dark,
  output logic [4:0]               e1_tile,
  output logic [31:0]              e1_column_mask,
  output logic [5:0]               e1_box_row_low,
  output logic [5:0]               e1_box_row_high,
  output logic [RUN_BITS-1:0]      e1_run_first,
  output logic [RUN_BITS-1:0]      e1_run_last,
  output logic [4:0]               e1_row_last
);

  localparam int LANE_BITS = $clog2(LANES);

  // Tile-relative bound, clamped to 0..32
  function automatic logic [5:0] tile_bound(input logic signed [13:0] band_bound, input logic [4:0] tile_column);
    logic signed [13:0] relative;
    relative = band_bound - 14'(signed'({1'b0, tile_column, 5'b0}));
    if (relative < 0)
      return 6'd0;
    else if (relative > 14'sd32)
      return 6'd32;
    else
      return relative[5:0];
  endfunction

  // Row bound of a band-relative bound, clamped to 0..32
  function automatic logic [5:0] row_bound(input logic signed [12:0] bound);
    if (bound < 0)
      return 6'd0;
    else if (bound > 13'sd32)
      return 6'd32;
    else
      return bound[5:0];
  endfunction

  // Sums at pixel (0, 0)
  logic signed [33:0] along_exact;
  logic signed [33:0] across_exact;

  assign along_exact = 34'sd8 * 34'(direction_x) + 34'sd8 * 34'(direction_y)
                     - 34'(start_x) * 34'(direction_x) - 34'(start_y) * 34'(direction_y);
  assign across_exact = 34'sd8 * 34'(direction_y) - 34'sd8 * 34'(direction_x)
                      - 34'(start_x) * 34'(direction_y) + 34'(start_y) * 34'(direction_x);

  // Rectangle box in pixel centers
  logic signed [12:0] box_column_first;
  logic signed [12:0] box_column_last;
  logic signed [12:0] box_row_first;
  logic signed [12:0] box_row_last;

  assign box_column_first = 13'((17'(start_x) + 17'sd7) >>> 4);
  assign box_column_last = 13'((17'(direction_x) - 17'sd8) >>> 4);
  assign box_row_first = 13'((17'(start_y) + 17'sd7) >>> 4);
  assign box_row_last = 13'((17'(direction_y) - 17'sd8) >>> 4);

  // Column mask
  logic [5:0] mask_low;
  logic [5:0] mask_high;
  logic [5:0] box_low;
  logic [5:0] box_high;
  logic       groups_ordered;
  logic [31:0] column_mask;

  assign mask_low = tile_bound(14'(signed'({1'b0, column_first})), tile);
  assign mask_high = tile_bound(14'(signed'({1'b0, column_last})) + 14'sd1, tile);
  assign box_low = tile_bound(14'(box_column_first), tile);
  assign box_high = tile_bound(14'(box_column_last) + 14'sd1, tile);
  assign groups_ordered = group_first <= group_last;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      column_mask[column] = groups_ordered
                          && 6'(column) >= mask_low && 6'(column) < mask_high
                          && (!rectangle || (6'(column) >= box_low && 6'(column) < box_high));
    end
  end

  // Run range and count
  logic [RUN_BITS-1:0] run_first;
  logic [RUN_BITS-1:0] run_end;
  logic [RUN_BITS-1:0] run_last;
  logic [2:0]          group_end;
  logic [3:0]          group_count;
  logic [RUN_BITS:0]   runs_per_row;

  assign run_first = column_first[9:5] < tile ? '0 : column_first[9:5] == tile ? column_first[4:LANE_BITS] : '1;
  assign run_end = column_last[9:5] > tile ? '1 : column_last[9:5] == tile ? column_last[4:LANE_BITS] : '0;
  assign run_last = run_end > run_first ? run_end : run_first;
  assign group_end = groups_ordered ? group_last : group_first;
  assign group_count = 4'(group_end - group_first) + 4'd1;
  assign runs_per_row = (RUN_BITS + 1)'(run_last - run_first) + 1'b1;
  assign run_count = RUN_COUNT_BITS'({group_count, 2'b00}) * RUN_COUNT_BITS'(runs_per_row);

  assign start_run = run_first;
  assign start_row = {group_first, 2'b00};

  // E1 coefficients
  logic e1_clk;

  clock_gate u_e1_gate (
    .clk(core_clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  always_ff @(posedge e1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_along <= '0;
      e1_across <= '0;
      e1_direction_x <= '0;
      e1_direction_y <= '0;
      e1_length <= '0;
      e1_radius <= '0;
      e1_rectangle <= 1'b0;
      e1_dark <= 1'b0;
      e1_tile <= '0;
      e1_column_mask <= '0;
      e1_box_row_low <= '0;
      e1_box_row_high <= '0;
      e1_run_first <= '0;
      e1_run_last <= '0;
      e1_row_last <= '0;
    end else begin
      e1_along <= 29'(along_exact >>> 4);
      e1_across <= 29'(across_exact >>> 4);
      e1_direction_x <= direction_x;
      e1_direction_y <= direction_y;
      e1_length <= length;
      e1_radius <= radius;
      e1_rectangle <= rectangle;
      e1_dark <= dark;
      e1_tile <= tile;
      e1_column_mask <= column_mask;
      e1_box_row_low <= rectangle ? row_bound(box_row_first) : 6'd0;
      e1_box_row_high <= rectangle ? row_bound(box_row_last + 13'sd1) : 6'd32;
      e1_run_first <= run_first;
      e1_run_last <= run_last;
      e1_row_last <= {group_end, 2'b11};
    end
  end

endmodule
