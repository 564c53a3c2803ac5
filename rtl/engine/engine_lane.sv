// One lane of the raster engine: offset, clamp and magnitudes (E3), then squares and the radius compare (E4).
// The lane adds its per-record step to the shared run sums, so its sums are exactly those of its own pixel
// center. The steps come biased by 2^18 and the run sums by -2^18, so the steps add as unsigned numbers.
// A clamped distance or across magnitude of 4,096 or more is outside, since the radius is below 4,096.
module engine_lane
  import rast_pkg::*;
(
  input  logic                  stage_clk,
  input  logic                  core_rst_n,

  input  logic signed [28:0]    run_along,
  input  logic signed [29:10]   run_along_end,
  input  logic signed [28:0]    run_across,
  input  logic [18:0]           offset_along,
  input  logic [18:0]           offset_across,
  input  logic                  enable,

  input  logic                  rectangle,
  input  logic [2*HALF_BITS-1:0] radius_squared,
  output logic                  hit
);

  // Lane sums, in sixteenths of the exact sums, then in pixels
  logic               along_carry;
  logic signed [28:0] across_sum;
  logic signed [18:0] along;
  logic signed [19:0] along_end;
  logic signed [18:0] across;

  // Along and along less length share the carry out of their low ten bits, which are equal.
  assign along_carry = 1'((11'(run_along[9:0]) + 11'(offset_along[9:0])) >> 10);
  assign along = 19'(run_along[28:10]) + 19'(offset_along[18:10]) + 19'(along_carry);
  assign along_end = run_along_end + 20'(offset_along[18:10]) + 20'(along_carry);
  assign across_sum = run_across + 29'(signed'({1'b0, offset_across}));
  assign across = 19'(across_sum >>> 10);

  // Clamp against the segment
  logic                 before_start;
  logic                 beyond_end;
  logic [HALF_BITS-1:0] along_magnitude;
  logic                 along_outside;

  assign before_start = along < 0;
  assign beyond_end = along_end > 0;

  always_comb begin
    if (before_start) begin
      along_magnitude = -along[11:0];
      along_outside = along < -19'sd4095;
    end else if (beyond_end) begin
      along_magnitude = along_end[11:0];
      along_outside = along_end > 20'sd4095;
    end else begin
      along_magnitude = '0;
      along_outside = 1'b0;
    end
  end

  // Across magnitude
  logic [HALF_BITS-1:0] across_magnitude;
  logic                 across_outside;

  always_comb begin
    if (across < 0) begin
      across_magnitude = -across[11:0];
      across_outside = across < -19'sd4095;
    end else begin
      across_magnitude = across[11:0];
      across_outside = across > 19'sd4095;
    end
  end

  // E3 registers
  logic [HALF_BITS-1:0] e3_along_magnitude;
  logic [HALF_BITS-1:0] e3_across_magnitude;
  logic                 e3_outside;
  logic                 e3_enable;

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e3_along_magnitude <= '0;
      e3_across_magnitude <= '0;
      e3_outside <= 1'b0;
      e3_enable <= 1'b0;
    end else begin
      e3_along_magnitude <= along_magnitude;
      e3_across_magnitude <= across_magnitude;
      e3_outside <= along_outside || across_outside;
      e3_enable <= enable;
    end
  end

  // Squares and compare
  logic [2*HALF_BITS-1:0] along_squared;
  logic [2*HALF_BITS-1:0] across_squared;
  logic [2*HALF_BITS:0]   distance_squared;
  logic                   within_radius;

  assign along_squared = e3_along_magnitude * e3_along_magnitude;
  assign across_squared = e3_across_magnitude * e3_across_magnitude;
  assign distance_squared = {1'b0, along_squared} + {1'b0, across_squared};
  assign within_radius = !e3_outside && distance_squared <= {1'b0, radius_squared};
  assign hit = e3_enable && (rectangle || within_radius);

endmodule
