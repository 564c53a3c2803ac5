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
  // A lane adds its step to bits 21:0 of the run sums alone. The step is below 2^19, so the bits above take
  // at most the carry out of bit 21, and their few tests depend on the run alone, which every lane of a
  // group shares. Along and along less length share the carry out of their low ten bits, which are equal.
  logic                 along_carry;
  logic                 across_carry;
  logic                 along_high_carry;
  logic                 along_end_high_carry;
  logic                 across_high_carry;
  logic [HALF_BITS-1:0] along_low;
  logic [HALF_BITS-1:0] along_end_low;
  logic [HALF_BITS-1:0] across_low;
  logic [6:0]           along_high;
  logic [7:0]           along_end_high;
  logic [6:0]           across_high;

  assign along_carry = 1'((11'(run_along[9:0]) + 11'(offset_along[9:0])) >> 10);
  assign across_carry = 1'((11'(run_across[9:0]) + 11'(offset_across[9:0])) >> 10);
  assign {along_high_carry, along_low} = 13'(run_along[21:10]) + 13'(offset_along[18:10]) + 13'(along_carry);
  assign {along_end_high_carry, along_end_low} = 13'(run_along_end[21:10]) + 13'(offset_along[18:10])
                                               + 13'(along_carry);
  assign {across_high_carry, across_low} = 13'(run_across[21:10]) + 13'(offset_across[18:10]) + 13'(across_carry);
  assign along_high = run_along[28:22];
  assign along_end_high = run_along_end[29:22];
  assign across_high = run_across[28:22];

  // Signs and the tests of the high bits, after the carry
  logic before_start;
  logic along_high_ones;
  logic along_end_negative;
  logic along_end_high_zero;
  logic beyond_end;
  logic across_negative;
  logic across_high_ones;
  logic across_high_zero;

  assign before_start = along_high[6] ^ (along_high_carry && &along_high[5:0]);
  assign along_high_ones = along_high_carry ? along_high == 7'h7E : along_high == 7'h7F;
  assign along_end_negative = along_end_high[7] ^ (along_end_high_carry && &along_end_high[6:0]);
  assign along_end_high_zero = along_end_high_carry ? along_end_high == 8'hFF : along_end_high == 8'h00;
  assign beyond_end = !along_end_negative && !(along_end_high_zero && along_end_low == '0);
  assign across_negative = across_high[6] ^ (across_high_carry && &across_high[5:0]);
  assign across_high_ones = across_high_carry ? across_high == 7'h7E : across_high == 7'h7F;
  assign across_high_zero = across_high_carry ? across_high == 7'h7F : across_high == 7'h00;

  // Clamp against the segment
  // A negative sum is outside below -4,095, so where its high bits are not all ones, or where they are and its
  // low bits are zero (-4,096).
  logic [HALF_BITS-1:0] along_magnitude;
  logic                 along_outside;

  always_comb begin
    if (before_start) begin
      along_magnitude = -along_low;
      along_outside = !along_high_ones || along_low == '0;
    end else if (beyond_end) begin
      along_magnitude = along_end_low;
      along_outside = !along_end_high_zero;
    end else begin
      along_magnitude = '0;
      along_outside = 1'b0;
    end
  end

  // Across magnitude
  logic [HALF_BITS-1:0] across_magnitude;
  logic                 across_outside;

  always_comb begin
    if (across_negative) begin
      across_magnitude = -across_low;
      across_outside = !across_high_ones || across_low == '0;
    end else begin
      across_magnitude = across_low;
      across_outside = !across_high_zero;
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
