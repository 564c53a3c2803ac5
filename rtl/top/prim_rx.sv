// Primitive stream receiver.
// Beats enter a two-entry queue whose ready flag is registered, so a beat
// that arrives in the cycle that ready falls still has a place. Pairs of beats
// leave the queue as one primitive with its store index. After every reset the
// receiver drops beats until one with prim_first starts a band, and from then
// on flags every beat whose prim_first breaks the framing.
module prim_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        prim_valid,
  input  logic        prim_first,
  input  logic [63:0] prim_data,
  output logic        prim_ready,

  input  logic        input_open,
  input  logic        setup_take,
  output logic        issue_valid,
  output logic [63:0] issue_beat0,
  output logic [27:0] issue_beat1,
  output logic [7:0]  issue_index,
  output logic        issue_store,
  output logic        issue_last,
  output logic        store_overflow,
  output logic        framing_error
);

  import rast_pkg::*;

  logic [64:0] slot0;
  logic [64:0] slot1;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  logic        in_step;
  logic        band_first;
  logic        have_beat0;
  logic [63:0] beat0;
  logic [8:0]  index;

  logic        head_valid;
  logic        head_first;
  logic        head_null;
  logic        head_last;
  logic        index_full;
  logic        keep;
  logic        expect_first;
  logic        misframed;
  logic        close;
  logic        close_done;
  logic        take_beat0;
  logic        end_pair;

  assign push = prim_valid && prim_ready;

  // head decode
  assign head_valid = count != 2'd0;
  assign head_first = slot0[64];
  assign head_null = slot0[BEAT_NULL];
  assign head_last = slot0[BEAT_LAST];
  assign index_full = index == 9'(RECORDS);
  assign keep = !head_null && !index_full;

  // framing check
  assign expect_first = band_first && !have_beat0;
  assign misframed = head_valid && in_step && head_first != expect_first;

  // A beat with prim_first high where it should be low stays at the head while
  // a null last-in-band pair closes the band, in a cycle of its own that waits
  // for setup. The beat is then taken as beat 0 of the next band.
  assign close = misframed && head_first;
  assign close_done = close && setup_take;

  assign take_beat0 = head_valid && !have_beat0 && !close && (in_step || head_first);
  assign end_pair = head_valid && in_step && have_beat0 && !close;

  assign issue_valid = close || (end_pair && (keep || head_last));
  assign issue_beat0 = beat0;
  assign issue_beat1 = slot0[27:0];
  assign issue_index = index[7:0];
  assign issue_store = keep && !close;
  assign issue_last = head_last || close;

  // beats out of step are dropped, and a pair waits only for setup
  assign pop = head_valid && !close && !(end_pair && issue_valid && !setup_take);

  assign store_overflow = end_pair && pop && !head_null && index_full;
  assign framing_error = (misframed && pop) || close_done;

  // two-entry queue
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  logic [2:0] slot_clk;
  logic [2:0] slot_load;

  assign slot_load[0] = pop || (push && count == 2'd0);
  assign slot_load[1] = push && !pop && count == 2'd1;
  assign slot_load[2] = take_beat0;

  for (genvar slot = 0; slot < 3; slot++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    slot0 <= pop && !(push && count == 2'd1) ? slot1 : {prim_first, prim_data};
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1 <= {prim_first, prim_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      prim_ready <= 1'b0;
    end else begin
      count <= count_next;
      prim_ready <= count_next != 2'd2 && input_open;
    end
  end

  // pairing and store index
  always_ff @(posedge slot_clk[2]) begin
    beat0 <= slot0[63:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      band_first <= 1'b1;
      have_beat0 <= 1'b0;
      index <= '0;
    end else begin
      if (take_beat0) begin
        in_step <= 1'b1;
      end

      if (take_beat0) begin
        band_first <= 1'b0;
      end else if ((end_pair && pop && head_last) || close_done) begin
        band_first <= 1'b1;
      end

      if (take_beat0) begin
        have_beat0 <= 1'b1;
      end else if ((end_pair && pop) || close_done) begin
        have_beat0 <= 1'b0;
      end

      if (close_done) begin
        index <= '0;
      end else if (end_pair && pop) begin
        if (head_last) begin
          index <= '0;
        end else if (keep) begin
          index <= index + 9'd1;
        end
      end
    end
  end

endmodule
