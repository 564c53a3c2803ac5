// Bin sequencer.
// Tiles go in order to free engines. For each engine a two-entry queue is
// filled from its tile's bin, and one record a cycle is fetched from the
// store, in turn among the engines whose next record is due. Every engine's
// readiness is predicted from the run counts of its records, so a record is
// fetched up to six cycles before the engine can take it and lands three
// cycles later. A record that lands while its engine's output register is
// still full stops the fetch pipeline. The drain follows the tile's last
// record by count.
module dispatcher (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  band_start,
  input  logic                  band_bit,
  output logic                  band_done,

  output logic [4:0]            fill_tile,
  input  logic [5:0]            fill_count,
  output logic [1:0]            bin_read,
  output logic [1:0][8:0]       bin_address,
  input  logic [1:0][15:0]      bin_entry,

  output logic                  store_read,
  output logic [7:0]            store_address,
  output logic                  store_capture,
  input  logic [127:0]          store_record,

  output logic [3:0]            rec_valid,
  input  logic [3:0]            rec_ready,
  output logic [3:0]            rec_drain,
  output logic [3:0][127:0]     rec_data,
  output logic [3:0][4:0]       rec_tile,
  output logic [3:0][2:0]       rec_group_first,
  output logic [3:0][2:0]       rec_group_last,
  output logic [3:0]            rec_band
);

  import rast_pkg::*;

  localparam int RUN_SHIFT = 5 - RUN_BITS;
  // A record has at most 8 groups of 4 rows of RUNS_PER_ROW runs. It is
  // fetched at a wait of FETCH_AHEAD or less and lands on a wait below that
  // maximum, so a wait stays below twice the maximum.
  localparam int COUNT_BITS = $clog2(TILE_ROWS * RUNS_PER_ROW) + 1;
  localparam logic [COUNT_BITS-1:0] FETCH_AHEAD = 6;
  localparam logic [COUNT_BITS-1:0] DRAIN_WAIT = COUNT_BITS'(TILE_ROWS - 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  // band and tile order
  logic       active;
  logic       band;
  logic [5:0] next_tile;
  logic [3:0] has_tile;
  logic [3:0] free;
  logic [3:0] assign_tile;
  logic       tiles_left;

  assign tiles_left = active && !next_tile[5];
  assign free = ~has_tile;
  assign assign_tile = tiles_left ? free & (~free + 4'd1) : 4'd0;
  assign band_done = active && !tiles_left && has_tile == 4'd0;
  assign fill_tile = next_tile[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      band <= 1'b0;
      next_tile <= '0;
    end else if (band_start) begin
      active <= 1'b1;
      band <= band_bit;
      next_tile <= '0;
    end else if (band_done) begin
      active <= 1'b0;
    end else if (assign_tile != 4'd0) begin
      next_tile <= next_tile + 6'd1;
    end
  end

  // per engine tile state
  logic [4:0]  tile [4];
  logic [5:0]  total [4];
  logic [5:0]  read_count [4];
  logic [5:0]  sent_count [4];
  logic [1:0]  queue_count [4];
  logic [13:0] queue [4][2];
  logic [1:0]  bin_pending [4];
  logic [3:0]  fetching;
  logic [3:0]  first_next;
  logic [3:0]  first_waiting;
  count_t      wait_count [4];
  logic [3:0]  drain_waiting;
  count_t      drain_count [4];

  // output registers
  logic [3:0]  out_valid;
  logic [3:0]  out_drain;
  logic [3:0]  out_last;
  count_t      out_runs [4];

  // bin reads, one a cycle for each parity
  logic [1:0][3:0] bin_request;
  logic [1:0][3:0] bin_grant;
  logic [1:0]      bin_tag_valid [2];
  logic [1:0][1:0] bin_tag_engine [2];
  logic [3:0][1:0] bin_push;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int engine = 0; engine < 4; engine++) begin
        bin_request[parity][engine] = has_tile[engine]
            && tile[engine][0] == 1'(parity)
            && read_count[engine] != total[engine]
            && 3'(queue_count[engine]) + 3'(bin_pending[engine]) < 3'd2;
      end
      bin_grant[parity] = bin_request[parity] & (~bin_request[parity] + 4'd1);
      bin_read[parity] = bin_request[parity] != 4'd0;
      bin_address[parity] = '0;
      for (int engine = 0; engine < 4; engine++) begin
        if (bin_grant[parity][engine]) begin
          bin_address[parity] = {tile[engine][4:1], read_count[engine][4:0]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_tag_valid[0] <= '0;
      bin_tag_valid[1] <= '0;
    end else begin
      bin_tag_valid[0] <= bin_read;
      bin_tag_valid[1] <= bin_tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      bin_tag_engine[0][parity] <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        if (bin_grant[parity][engine]) begin
          bin_tag_engine[0][parity] <= 2'(engine);
        end
      end
    end
    bin_tag_engine[1] <= bin_tag_engine[0];
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bin_push[engine][parity] = bin_tag_valid[1][parity] && bin_tag_engine[1][parity] == 2'(engine);
      end
    end
  end

  // record fetch, round robin among the engines whose next record is due
  logic       stall;
  logic [3:0] fetch_request;
  logic       fetch;
  logic [1:0] fetch_engine;
  logic [1:0] fetch_last;
  logic       fetch_found;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      fetch_request[engine] = has_tile[engine]
          && queue_count[engine] != 2'd0
          && !fetching[engine]
          && !first_waiting[engine]
          && wait_count[engine] <= FETCH_AHEAD;
    end

    fetch_engine = fetch_last;
    fetch_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!fetch_found && fetch_request[2'(fetch_last + 2'(step))]) begin
        fetch_engine = 2'(fetch_last + 2'(step));
        fetch_found = 1'b1;
      end
    end
    fetch = fetch_found && !stall;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_last <= 2'd3;
    end else if (fetch) begin
      fetch_last <= fetch_engine;
    end
  end

  assign store_read = fetch;
  assign store_address = queue[fetch_engine][0][7:0];

  // fetch pipeline: F1 at the macro output, F2 in the capture register
  logic       f1_valid;
  logic [1:0] f1_engine;
  logic [2:0] f1_group_first;
  logic [2:0] f1_group_last;
  logic       f1_first;
  logic       f1_last;
  logic       f2_valid;
  logic [1:0] f2_engine;
  logic [2:0] f2_group_first;
  logic [2:0] f2_group_last;
  logic       f2_first;
  logic       f2_last;

  assign stall = f2_valid && out_valid[f2_engine] && !rec_ready[f2_engine];
  assign store_capture = f1_valid && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else if (!stall) begin
      f1_valid <= fetch;
      f2_valid <= f1_valid;
    end
  end

  // the fields move on whenever the pipeline does
  logic fetch_clk;

  clock_gate u_gate_fetch (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    f1_engine <= fetch_engine;
    f1_group_first <= queue[fetch_engine][0][10:8];
    f1_group_last <= queue[fetch_engine][0][13:11];
    f1_first <= first_next[fetch_engine];
    f1_last <= sent_count[fetch_engine] + 6'd1 == total[fetch_engine];
  end

  always_ff @(posedge fetch_clk) begin
    f2_engine <= f1_engine;
    f2_group_first <= f1_group_first;
    f2_group_last <= f1_group_last;
    f2_first <= f1_first;
    f2_last <= f1_last;
  end

  // runs of the landing record in its tile
  logic [4:0]  land_tile_first;
  logic [4:0]  land_tile_last;
  logic [4:0]  land_tile;
  logic [RUN_BITS-1:0] land_run_first;
  logic [RUN_BITS-1:0] land_run_last;
  logic [RUN_BITS:0] land_row_runs;
  logic [3:0]  land_groups;
  count_t      land_runs;
  logic [3:0]  land;

  assign land_tile = tile[f2_engine];
  assign land_tile_first = store_record[REC_XFIRST + 5 +: 5];
  assign land_tile_last = store_record[REC_XLAST + 5 +: 5];
  assign land_run_first = land_tile_first == land_tile ? store_record[REC_XFIRST + RUN_SHIFT +: RUN_BITS] : '0;
  assign land_run_last = land_tile_last == land_tile ? store_record[REC_XLAST + RUN_SHIFT +: RUN_BITS] : '1;
  assign land_row_runs = (RUN_BITS + 1)'(land_run_last) - (RUN_BITS + 1)'(land_run_first) + 1'b1;
  assign land_groups = 4'(f2_group_last) - 4'(f2_group_first) + 4'd1;
  assign land_runs = COUNT_BITS'(land_groups * land_row_runs) << 2;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      land[engine] = f2_valid && !stall && f2_engine == 2'(engine);
    end
  end

  // per engine control
  logic [3:0]  accept;
  logic [3:0]  drain_load;
  logic [3:0]  fetched;
  logic [3:0]  push;
  logic [13:0] push_entry [4];
  count_t      wait_base [4];
  logic [3:0]  drain_start;
  logic [3:0]  record_clk;
  logic [3:0]  tag_clk;

  assign accept = out_valid & rec_ready;
  assign drain_start = accept & ~out_drain & out_last;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      drain_load[engine] = (assign_tile[engine] && fill_count == 6'd0)
          || (drain_waiting[engine] && drain_count[engine] == '0);
      fetched[engine] = fetch && fetch_engine == 2'(engine);
      push[engine] = bin_push[engine] != 2'd0;
      push_entry[engine] = bin_push[engine][1] ? bin_entry[1][13:0] : bin_entry[0][13:0];

      // predicted wait until the engine can take another record
      wait_base[engine] = wait_count[engine] == '0 ? '0 : wait_count[engine] - 1'b1;
      if (accept[engine] && out_drain[engine]) begin
        wait_base[engine] = DRAIN_WAIT;
      end else if (accept[engine] && wait_base[engine] < out_runs[engine] - 1'b1) begin
        wait_base[engine] = out_runs[engine] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_tile <= '0;
      fetching <= '0;
      first_waiting <= '0;
      drain_waiting <= '0;
      out_valid <= '0;
      out_drain <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        queue_count[engine] <= '0;
        bin_pending[engine] <= '0;
        wait_count[engine] <= '0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (assign_tile[engine]) begin
          has_tile[engine] <= 1'b1;
        end else if (accept[engine] && out_drain[engine]) begin
          has_tile[engine] <= 1'b0;
        end

        queue_count[engine] <= queue_count[engine] + 2'(push[engine]) - 2'(fetched[engine]);
        bin_pending[engine] <= bin_pending[engine]
            + 2'(bin_grant[0][engine] || bin_grant[1][engine]) - 2'(push[engine]);

        if (fetched[engine]) begin
          fetching[engine] <= 1'b1;
        end else if (land[engine]) begin
          fetching[engine] <= 1'b0;
        end

        if (land[engine]) begin
          first_waiting[engine] <= f2_first;
        end else if (accept[engine]) begin
          first_waiting[engine] <= 1'b0;
        end

        wait_count[engine] <= land[engine] ? wait_base[engine] + land_runs : wait_base[engine];

        // the drain follows the last record's runs through the engine
        if (drain_start[engine]) begin
          drain_waiting[engine] <= 1'b1;
        end else if (drain_waiting[engine] && drain_count[engine] == '0) begin
          drain_waiting[engine] <= 1'b0;
        end

        if (land[engine] || drain_load[engine]) begin
          out_valid[engine] <= 1'b1;
          out_drain[engine] <= drain_load[engine];
        end else if (accept[engine]) begin
          out_valid[engine] <= 1'b0;
        end
      end
    end
  end

  // Entry and record counts and the drain count, each behind its own clock
  // gate. A tile's assignment restarts both counts.
  for (genvar engine = 0; engine < 4; engine++) begin : g_count
    logic       read_clk;
    logic       sent_clk;
    logic       drain_clk;
    logic       read_step;
    logic [5:0] entries_read;
    logic [5:0] records_sent;
    logic       first;
    count_t     drain_left;

    assign read_step = bin_grant[0][engine] || bin_grant[1][engine];

    clock_gate u_gate_read (
      .clk(clk),
      .enable(assign_tile[engine] || read_step),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    clock_gate u_gate_sent (
      .clk(clk),
      .enable(assign_tile[engine] || fetched[engine]),
      .test_enable(scan_en),
      .gated_clk(sent_clk)
    );

    clock_gate u_gate_drain (
      .clk(clk),
      .enable(drain_start[engine] || (drain_waiting[engine] && drain_left != '0)),
      .test_enable(scan_en),
      .gated_clk(drain_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries_read <= '0;
      end else begin
        entries_read <= assign_tile[engine] ? 6'd0 : entries_read + 6'd1;
      end
    end

    always_ff @(posedge sent_clk or negedge rst_n) begin
      if (!rst_n) begin
        records_sent <= '0;
        first <= 1'b0;
      end else begin
        records_sent <= assign_tile[engine] ? 6'd0 : records_sent + 6'd1;
        first <= assign_tile[engine];
      end
    end

    always_ff @(posedge drain_clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_left <= '0;
      end else if (drain_start[engine]) begin
        drain_left <= COUNT_BITS'(RECORD_LATENCY - 3) + out_runs[engine];
      end else begin
        drain_left <= drain_left - 1'b1;
      end
    end

    assign read_count[engine] = entries_read;
    assign sent_count[engine] = records_sent;
    assign first_next[engine] = first;
    assign drain_count[engine] = drain_left;
  end

  // tile and entry queues; the head loads on a fetch or into an empty
  // queue, the second entry behind a head that stays
  logic [3:0] head_clk;
  logic [3:0] second_clk;
  logic [3:0] tile_clk;

  for (genvar engine = 0; engine < 4; engine++) begin : g_queue
    clock_gate u_gate_head (
      .clk(clk),
      .enable(fetched[engine] || (push[engine] && queue_count[engine] == 2'd0)),
      .test_enable(scan_en),
      .gated_clk(head_clk[engine])
    );

    clock_gate u_gate_second (
      .clk(clk),
      .enable((fetched[engine] || push[engine]) && queue_count[engine] == (fetched[engine] ? 2'd2 : 2'd1)),
      .test_enable(scan_en),
      .gated_clk(second_clk[engine])
    );

    clock_gate u_gate_tile (
      .clk(clk),
      .enable(assign_tile[engine]),
      .test_enable(scan_en),
      .gated_clk(tile_clk[engine])
    );

    logic [4:0]  tile_column;
    logic [5:0]  entries;
    logic [13:0] head;
    logic [13:0] second;

    always_ff @(posedge tile_clk[engine]) begin
      entries <= fill_count;
      tile_column <= next_tile[4:0];
    end

    always_ff @(posedge head_clk[engine]) begin
      head <= fetched[engine] && !(push[engine] && queue_count[engine] == 2'd1) ? second : push_entry[engine];
    end

    always_ff @(posedge second_clk[engine]) begin
      second <= push_entry[engine];
    end

    assign total[engine] = entries;
    assign tile[engine] = tile_column;
    assign queue[engine][0] = head;
    assign queue[engine][1] = second;
  end

  // Output registers, placed at the engines' west edges. They leave out the
  // record bits that no engine reads, hy and bit 127, and send them as zero.
  localparam int HIGH_BITS = 127 - REC_RECT;

  for (genvar engine = 0; engine < 4; engine++) begin : g_output
    logic [REC_HY-1:0]    data;
    logic [HIGH_BITS-1:0] data_high;
    logic [2:0]   group_first;
    logic [2:0]   group_last;
    logic         last;
    count_t       runs;
    logic [4:0]   tile_column;
    logic         band_tag;

    clock_gate u_gate_record (
      .clk(clk),
      .enable(land[engine]),
      .test_enable(scan_en),
      .gated_clk(record_clk[engine])
    );

    clock_gate u_gate_tag (
      .clk(clk),
      .enable(land[engine] || drain_load[engine]),
      .test_enable(scan_en),
      .gated_clk(tag_clk[engine])
    );

    always_ff @(posedge record_clk[engine]) begin
      data <= store_record[REC_HY-1:0];
      data_high <= store_record[REC_RECT +: HIGH_BITS];
      group_first <= f2_group_first;
      group_last <= f2_group_last;
      last <= f2_last;
      runs <= land_runs;
    end

    always_ff @(posedge tag_clk[engine]) begin
      tile_column <= assign_tile[engine] ? next_tile[4:0] : tile[engine];
      band_tag <= band;
    end

    assign out_last[engine] = last;
    assign out_runs[engine] = runs;
    assign rec_data[engine] = {1'b0, data_high, HALF_BITS'(0), data};
    assign rec_tile[engine] = tile_column;
    assign rec_group_first[engine] = group_first;
    assign rec_group_last[engine] = group_last;
    assign rec_band[engine] = band_tag;
  end

  assign rec_valid = out_valid;
  assign rec_drain = out_drain;

endmodule
