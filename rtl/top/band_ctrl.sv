// Band control.
// The store and bins flip when the input side has closed a band and the
// dispatcher holds none. A band starts painting only in a free bitmap
// buffer, and becomes readable once all its drains are written and the
// formatter has released the band before it. A release is served like a
// request: it counts only when fmt_band_valid was high in its cycle and no
// release was taken in the cycle before, and fmt_band_valid is then low two
// cycles after it for at least one cycle.
module band_ctrl
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        band_closed,
  output logic        input_buffer,
  output logic        input_open,
  output logic        flip,

  input  logic        hold,
  output logic        band_start,
  output logic        band_bit,
  input  logic        band_done,

  input  logic [3:0]  drain_written,

  input  logic        fmt_band_release,
  output logic        fmt_band_valid,
  output logic        read_open,
  output logic        read_buffer,

  output logic [1:0]  status,
  output logic [15:0] band_count_gray
);

  // store and bin buffers
  logic       input_closed;
  logic       dispatch_ready;
  logic       dispatch_active;
  logic [1:0] bitmap_busy;

  assign input_open = !input_closed;
  assign flip = input_closed && !dispatch_ready && !dispatch_active;
  assign band_start = dispatch_ready && !bitmap_busy[band_bit] && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_buffer <= 1'b0;
      input_closed <= 1'b0;
      dispatch_ready <= 1'b0;
      dispatch_active <= 1'b0;
    end else begin
      if (flip) begin
        input_buffer <= !input_buffer;
        input_closed <= 1'b0;
        dispatch_ready <= 1'b1;
      end else if (band_closed) begin
        input_closed <= 1'b1;
      end

      if (band_start) begin
        dispatch_ready <= 1'b0;
        dispatch_active <= 1'b1;
      end else if (band_done) begin
        dispatch_active <= 1'b0;
      end
    end
  end

  // bitmap buffers
  logic [1:0] bitmap_done;
  logic [5:0] drain_total [2];
  logic [5:0] drain_sum [2];
  logic       release_request;
  logic       release_accept;
  logic       band_valid_next;

  assign release_accept = release_request && read_open;
  assign band_valid_next = bitmap_done[read_buffer] && !release_accept;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      drain_sum[buffer] = drain_total[buffer] + 6'(drain_written[2 * buffer]) + 6'(drain_written[2 * buffer + 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_bit <= 1'b0;
      bitmap_busy <= '0;
      bitmap_done <= '0;
      drain_total[0] <= '0;
      drain_total[1] <= '0;
      read_buffer <= 1'b0;
      release_request <= 1'b0;
      read_open <= 1'b0;
      fmt_band_valid <= 1'b0;
    end else begin
      release_request <= fmt_band_release;
      read_open <= fmt_band_valid && !release_accept;
      fmt_band_valid <= band_valid_next;

      if (band_start) begin
        band_bit <= !band_bit;
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_accept && read_buffer == 1'(buffer)) begin
          bitmap_busy[buffer] <= 1'b0;
          bitmap_done[buffer] <= 1'b0;
        end else begin
          if (band_start && band_bit == 1'(buffer)) begin
            bitmap_busy[buffer] <= 1'b1;
          end
          if (drain_sum[buffer] == 6'(TILES)) begin
            bitmap_done[buffer] <= 1'b1;
          end
        end
        drain_total[buffer] <= drain_sum[buffer] == 6'(TILES) ? 6'd0 : drain_sum[buffer];
      end

      if (release_accept) begin
        read_buffer <= !read_buffer;
      end
    end
  end

  // status and band count for the register file
  logic [15:0] band_count;
  logic [15:0] band_count_next;

  assign band_count_next = band_count + 16'(band_valid_next && !fmt_band_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= '0;
      band_count_gray <= '0;
      status <= '0;
    end else begin
      band_count <= band_count_next;
      band_count_gray <= band_count_next ^ (band_count_next >> 1);
      status <= {band_valid_next, (bitmap_busy[0] && !bitmap_done[0]) || (bitmap_busy[1] && !bitmap_done[1])};
    end
  end

endmodule
