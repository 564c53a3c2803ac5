// Sticky error bits and the core side of their clear handshake.
// The register file raises clear_request with clear_mask held stable; the
// core clears the masked bits, raises clear_acknowledge, and drops it once
// the request has fallen. An overflow in the cycle of a clear stays set.
module error_flags (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bin_overflow,
  input  logic       store_overflow,
  input  logic       clear_request,
  input  logic [1:0] clear_mask,
  output logic       clear_acknowledge,
  output logic [1:0] errors
);

  logic       request;
  logic [1:0] clear;

  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(clear_request),
    .sync_out(request)
  );

  assign clear = request && !clear_acknowledge ? clear_mask : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
      clear_acknowledge <= 1'b0;
    end else begin
      errors <= (errors & ~clear) | {store_overflow, bin_overflow};
      clear_acknowledge <= request;
    end
  end

endmodule
