diff --git a/tb/rast_top_tb.sv b/tb/rast_top_tb.sv
index 1c086c7..a343c8f 100644
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -546,7 +546,7 @@ module rast_top_tb;
     ahb_expect(REG_ERROR, 32'h0, "ERROR after clearing nothing");
 
     // a read right after a write returns the new value
-    ahb_write_read(REG_CONTROL, 32'hffff_ffff, 32'h1);
+    ahb_write_read(REG_CONTROL, 32'hffff_ffff, 32'h3);
     ahb_write_read(REG_CONTROL, 32'h0, 32'h0);
 
     // a write held through a read's wait state does not change what the read returns
@@ -1858,6 +1858,772 @@ module rast_top_tb;
     ahb_expect(REG_ERROR, 32'h0, "ERROR after the register resets");
   endtask
 
+  // Stop on error
+
+  // rising edges of the clocks as generated above, in picoseconds
+  localparam longint CORE_PERIOD_PS = 8680;
+  localparam longint CORE_FIRST_EDGE_PS = CORE_PERIOD_PS / 2;
+  localparam longint AHB_PERIOD_PS = 20000;
+  localparam longint AHB_FIRST_EDGE_PS = 3100 + AHB_PERIOD_PS / 2;
+  localparam logic [31:0] CONTROL_HOLD = 32'h1;
+  localparam logic [31:0] CONTROL_STOP = 32'h2;
+  localparam logic [31:0] NO_WRITE = 32'hffff_ffff;
+
+  int ready_cycles = 0;
+  int edge_band_first;
+  int edge_cycles;
+
+  always @(posedge core_clk) begin
+    if (prim_ready === 1'b1) ready_cycles++;
+  end
+
+  function automatic longint picoseconds(input realtime t);
+    return longint'(t * 1000.0);
+  endfunction
+
+  function automatic longint floor_divide(input longint value, input longint divisor);
+    return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
+  endfunction
+
+  // index of the last core_clk rising edge at or before t
+  function automatic longint core_edge_index(input realtime t);
+    return floor_divide(picoseconds(t) - CORE_FIRST_EDGE_PS, CORE_PERIOD_PS);
+  endfunction
+
+  // core_clk rising edges in (from, to], negative when to comes first
+  function automatic int edges_between(input realtime from, input realtime to);
+    return int'(core_edge_index(to) - core_edge_index(from));
+  endfunction
+
+  // the n-th core_clk rising edge after t, for any n
+  function automatic realtime core_edge_after(input realtime t, input int n);
+    return real'((core_edge_index(t) + n) * CORE_PERIOD_PS + CORE_FIRST_EDGE_PS) / 1000.0;
+  endfunction
+
+  function automatic bit on_core_edge(input realtime t);
+    return (picoseconds(t) - CORE_FIRST_EDGE_PS) % CORE_PERIOD_PS == 0;
+  endfunction
+
+  // the first ahb_clk rising edge at or after t
+  function automatic realtime ahb_edge_from(input realtime t);
+    return real'((floor_divide(picoseconds(t) - AHB_FIRST_EDGE_PS + AHB_PERIOD_PS - 1, AHB_PERIOD_PS)) * AHB_PERIOD_PS
+                 + AHB_FIRST_EDGE_PS) / 1000.0;
+  endfunction
+
+  // A write of CONTROL from a falling edge of ahb_clk, and the edge that ends its data phase
+  task automatic write_control(input logic [31:0] value, output realtime written);
+    transfer_address[0] = REG_CONTROL;
+    transfer_write[0] = 1'b1;
+    transfer_data[0] = value;
+    ahb_execute(1);
+    written = $realtime - 0.5 * AHB_PERIOD_NS;
+  endtask
+
+  task automatic wait_rise_after(input int rises, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (rise_times.size() <= rises && waited < limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (rise_times.size() <= rises) fail($sformatf("no band became readable %s", what));
+  endtask
+
+  // STATUS read back to back. A started band shows in bit 0 for far longer than the three ahb_clk cycles that a
+  // read may lag, and a band that becomes readable shows in bit 1.
+  task automatic expect_stopped(input int cycles, input logic [31:0] mask, input string what);
+    realtime ending;
+    int rises_before;
+    logic [31:0] data;
+    ending = $realtime + cycles * CORE_PERIOD_NS;
+    rises_before = rise_times.size();
+    while ($realtime < ending) begin
+      ahb_read(REG_STATUS, data);
+      if ((data & mask) != 0) begin
+        fail($sformatf("STATUS reads %08h %s", data, what));
+        break;
+      end
+    end
+    if (rise_times.size() != rises_before) fail($sformatf("a band became readable %s", what));
+  endtask
+
+  function automatic bit band_painted(input int band);
+    for (int a = 0; a < BAND_WORDS; a++) if (words[1 + BAND_WORDS * band + a] != '0) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A case band that raises no error and paints something, other than skip
+  function automatic int clean_band(input int skip);
+    for (int k = 0; k < band_total; k++) begin
+      if (k != skip && band_errors[1 + k][3:0] == 4'b0000 && plain_band(k, 0) && band_painted(k)) return k;
+    end
+    return -1;
+  endfunction
+
+  task automatic add_case_band(input int band);
+    for (int j = 0; j < band_pairs(band); j++) copy_pair(band_start[band] + 2 * j, j == 0, j == band_pairs(band) - 1);
+  endtask
+
+  // A blank band whose last pair raises error bit kind. For a bin overflow the bin of tile 7 is full before a move
+  // inside that tile, so the band's one overflowing append is also its last. The framing band has no last-in-band,
+  // and the first beat of the band after it closes it.
+  task automatic add_late_error_band(input int kind);
+    case (kind)
+      0: begin
+        for (int i = 0; i < 32; i++) add_clear_pair(7, i == 0, 1'b0);
+        add_pair(points(7 * 512 + 100, 256, 7 * 512 + 400, 256), aperture(16, 16, 1'b0, 1'b0, 1'b1), 1'b0);
+      end
+      1: for (int i = 0; i < 257; i++) add_clear_pair(i % 32, i == 0, i == 256);
+      2: for (int i = 0; i < 8; i++) add_clear_pair(i, i == 0, 1'b0);
+      default: begin
+        for (int i = 0; i < 8; i++) add_clear_pair(i, i == 0, 1'b0);
+        add_range_pair(0, 1'b0, 1'b1);
+      end
+    endcase
+  endtask
+
+  // One error band, a clean case band and a long blank band, with CONTROL bit 1 set. The error band must never
+  // start and the stream must stall once both store buffers hold a closed band. A clear or a write of bit 1 as zero
+  // then ends the stop, and the three bands come out in order. Gives the core_clk edges from the write that ends
+  // the stop to the first fmt_band_valid rise.
+  task automatic late_error_trial(input int kind, input bit by_clear, input int band, output int restart,
+                                  output realtime written);
+    int second;
+    int third;
+    int first;
+    int rises_before;
+    int ready_before;
+    logic [3:0] named;
+    named = 4'b0001 << kind;
+    wait_released(band_order_total, 40000);
+    ahb_wait(4);
+    ahb_expect(REG_STATUS, 32'h0, "STATUS before a late error");
+    ahb_expect(REG_ERROR, 32'h0, "ERROR before a late error");
+    ahb_write_read(REG_CONTROL, CONTROL_STOP, CONTROL_STOP);
+
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_late_error_band(kind);
+    second = build_beat;
+    add_case_band(band);
+    third = build_beat;
+    for (int i = 0; i < 64; i++) add_clear_pair(i % 32, i == 0, i == 63);
+    expect_band(ZERO_BAND);
+    expect_band(band);
+    expect_band(ZERO_BAND);
+
+    rises_before = rise_times.size();
+    watch_beat = third - 1;
+    watch_time = -1.0;
+    start_stream(first, build_beat);
+    for (int waited = 0; waited < 20000 && watch_time < 0.0; waited++) @(negedge core_clk);
+    if (watch_time < 0.0) fail($sformatf("the clean band after late error %0d was not taken", kind));
+    wait_core(500);
+    ready_before = ready_cycles;
+    expect_stopped(1500, 32'h3, $sformatf("with bit 1 set after error %0d on a band's last pair", kind));
+    if (ready_cycles != ready_before)
+      fail($sformatf("prim_ready high while both store buffers hold a closed band, late error %0d", kind));
+    if (stream_next >= build_beat) fail($sformatf("the stream went on past two closed bands, late error %0d", kind));
+    ahb_expect(REG_ERROR, {28'b0, named}, $sformatf("ERROR after late error %0d", kind));
+    ahb_expect(REG_CONTROL, CONTROL_STOP, "CONTROL while stopped");
+
+    @(negedge ahb_clk);
+    if (by_clear) write_error(named, written);
+    else write_control(32'h0, written);
+    wait_rise_after(rises_before, 20000, $sformatf("after the stop of late error %0d ended", kind));
+    restart = rise_times.size() > rises_before ? edges_between(written, rise_times[rises_before]) : 0;
+    wait_stream(30000);
+    wait_released(band_order_total, 40000);
+    watch_beat = -1;
+    if (by_clear) begin
+      ahb_expect(REG_ERROR, 32'h0, "ERROR after a clear that ended a stop");
+      ahb_write(REG_CONTROL, 32'h0);
+    end else begin
+      ahb_expect(REG_ERROR, {28'b0, named}, "ERROR after bit 1 was written as zero");
+      ahb_write(REG_ERROR, {28'b0, named});
+      ahb_wait(8);
+      ahb_expect(REG_ERROR, 32'h0, "ERROR after the clear that follows a stop");
+    end
+  endtask
+
+  // Each error on the last pair of its band, ended once by bit 1 written as zero and once by a clear. The first
+  // gives the edges from a write of CONTROL to the band's fmt_band_valid rise, where the band starts in the cycle
+  // that ends at the third or fourth core_clk edge. The clear's band must then start after the clear's write, and
+  // in a cycle that begins no later than 8 ahb_clk cycles after it, when ERROR shows the clear.
+  task automatic stop_errors();
+    int band;
+    int by_write;
+    int by_clear;
+    int rises_before;
+    int latest;
+    int earliest;
+    realtime written;
+    realtime cleared;
+    string names [4] = '{"bin overflow", "store overflow", "framing", "range"};
+    band = clean_band(-1);
+    if (band < 0) begin
+      fail("the case has no clean band to follow an error band");
+      return;
+    end
+    zero_band();
+
+    // bit 1 alone stops nothing
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    build_beat = beat_total + 1;
+    add_case_band(band);
+    expect_band(band);
+    rises_before = rise_times.size();
+    run_beats(beat_total + 1, build_beat);
+    if (rise_times.size() != rises_before + 1) fail("a clean band with bit 1 set did not become readable");
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after a clean band with bit 1 set");
+
+    for (int kind = 0; kind < 4; kind++) begin
+      late_error_trial(kind, 1'b0, band, by_write, written);
+      late_error_trial(kind, 1'b1, band, by_clear, cleared);
+      earliest = by_clear - by_write + 3;
+      latest = by_clear - by_write + 4;
+      $display("stop on %s: readable %0d edges after bit 1 was written as zero, %0d after a clear", names[kind],
+               by_write, by_clear);
+      if (latest < 2)
+        fail($sformatf("a band stopped by %s started %0d edges after its clear", names[kind], latest));
+      if (core_edge_after(cleared, earliest - 1) > cleared + 8.0 * AHB_PERIOD_NS + CORE_PERIOD_NS)
+        fail($sformatf("a band stopped by %s started %0d edges after its clear, beyond its bound", names[kind], earliest));
+    end
+  endtask
+
+  // A blank band of one pair whose last beat is taken at the core_clk edge target edges after the one that ends the
+  // data phase of a write of CONTROL. Tells whether the band started as with no write, and for one that did not,
+  // the edges from the write of zero that lets it start to its fmt_band_valid rise.
+  task automatic edge_trial(input logic [31:0] value, input int target, output int measured, output bit started,
+                            output int restart, output int readable);
+    realtime written;
+    realtime planned;
+    realtime stream_time;
+    realtime deadline;
+    int rises_before;
+    wait_released(band_order_total, 40000);
+    wait_core(20);
+    expect_band(ZERO_BAND);
+    rises_before = rise_times.size();
+    restart = -1;
+    readable = -1;
+
+    // the data phase ends clear of every core_clk edge, with room for the stream before it
+    planned = ahb_edge_from($realtime + 100.0 + (target < 0 ? -target : 0) * CORE_PERIOD_NS);
+    while (on_core_edge(planned)) planned += AHB_PERIOD_NS;
+    stream_time = core_edge_after(planned, target - 2) + 1.0;
+    written = planned;
+    watch_beat = edge_band_first + 1;
+    watch_time = -1.0;
+    fork
+      begin
+        #(stream_time - $realtime);
+        stream_next = edge_band_first;
+        stream_stop = edge_band_first + 2;
+      end
+      begin
+        if (value != NO_WRITE) begin
+          #(planned - 1.5 * AHB_PERIOD_NS - 1.0 - $realtime);
+          @(negedge ahb_clk);
+          write_control(value, written);
+          if (picoseconds(written) != picoseconds(planned)) fail($sformatf("a write of CONTROL ended at %0.3f ns, not %0.3f", written, planned));
+        end
+      end
+    join
+    for (int waited = 0; waited < 2000 && watch_time < 0.0; waited++) @(negedge core_clk);
+    if (watch_time < 0.0) fail("the band of an edge trial was not taken");
+    measured = edges_between(written, watch_time);
+
+    deadline = watch_time + (edge_cycles + 20) * CORE_PERIOD_NS;
+    while ($realtime < deadline && rise_times.size() <= rises_before) @(negedge core_clk);
+    started = rise_times.size() > rises_before;
+    if (started) begin
+      readable = edges_between(watch_time, rise_times[rises_before]);
+      ahb_write(REG_CONTROL, 32'h0);
+    end else begin
+      @(negedge ahb_clk);
+      write_control(32'h0, written);
+      wait_rise_after(rises_before, 20000, "after CONTROL was written as zero");
+      if (rise_times.size() > rises_before) restart = edges_between(written, rise_times[rises_before]);
+    end
+    wait_released(band_order_total, 40000);
+    watch_beat = -1;
+  endtask
+
+  // The write of bit 1 at every core_clk edge around a band's earliest start, against hold. No port shows the cycle
+  // in which a band starts, so the bench finds the last write of hold that still lets the band start by bisection.
+  // Both bits take effect within the same bound, from the cycle that begins at the second edge after the write
+  // (either value) or the third (the new one), so one edge must divide the started and the stopped trials of both.
+  // Bands stopped by either bit are let go by a write of zero, and start within one edge of each other.
+  task automatic stop_edges();
+    int measured;
+    bit started;
+    int restart;
+    int readable;
+    int low;
+    int high;
+    int middle;
+    int started_last [2] = '{-100000, -100000};
+    int stopped_first [2] = '{100000, 100000};
+    int restart_min;
+    int restart_max;
+    int readable_min;
+    int readable_max;
+    logic [31:0] values [2] = '{CONTROL_HOLD, CONTROL_STOP};
+    string names [2] = '{"hold", "stop on error"};
+    zero_band();
+    build_beat = MAX_BEATS - 1;
+    edge_band_first = build_beat;
+    add_clear_pair(9, 1'b1, 1'b1);
+    restart_min = 100000;
+    restart_max = -100000;
+
+    // the band alone, then bit 1 without an error
+    edge_cycles = 20000;
+    edge_trial(NO_WRITE, 0, measured, started, restart, readable);
+    edge_cycles = readable;
+    readable_min = readable;
+    readable_max = readable;
+    edge_trial(CONTROL_STOP, 4, measured, started, restart, readable);
+    if (!started) fail("bit 1 with no error set stopped a band");
+
+    // hold by bisection, from a write after the band's rise to one after its last beat
+    low = -(edge_cycles + 4);
+    high = 3;
+    for (int step = 0; step < 16; step++) begin
+      middle = step == 0 ? low : step == 1 ? high : floor_divide(low + high, 2);
+      edge_trial(CONTROL_HOLD, middle, measured, started, restart, readable);
+      if (step == 0 && !started) fail("hold written after a band became readable stopped it");
+      if (step == 1 && started) fail("hold written before a band's last beat was taken let it start");
+      if (started) begin
+        if (measured > started_last[0]) started_last[0] = measured;
+        if (measured > low) low = measured;
+        if (readable < readable_min) readable_min = readable;
+        if (readable > readable_max) readable_max = readable;
+      end else begin
+        if (measured < stopped_first[0]) stopped_first[0] = measured;
+        if (measured < high) high = measured;
+        if (restart < restart_min) restart_min = restart;
+        if (restart > restart_max) restart_max = restart;
+      end
+      if (step >= 1 && high - low <= 1) break;
+    end
+
+    // both bits around that edge, bit 1 with bit 3 of ERROR set
+    range_set(4'b1000, 0);
+    for (int b = 0; b < 2; b++) begin
+      for (int target = low - 2; target <= high + 2; target++) begin
+        if (b == 0 && (target == low || target == high)) continue;
+        edge_trial(values[b], target, measured, started, restart, readable);
+        if (started) begin
+          if (measured > started_last[b]) started_last[b] = measured;
+          if (readable < readable_min) readable_min = readable;
+          if (readable > readable_max) readable_max = readable;
+        end else begin
+          if (measured < stopped_first[b]) stopped_first[b] = measured;
+          if (restart < restart_min) restart_min = restart;
+          if (restart > restart_max) restart_max = restart;
+        end
+      end
+    end
+    ahb_write(REG_ERROR, 32'h8);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the edge trials");
+
+    for (int b = 0; b < 2; b++)
+      $display("%s: last write that let the band start %0d edges before its last beat, first that stopped it %0d",
+               names[b], -started_last[b], -stopped_first[b]);
+    $display("edge trials: readable %0d to %0d edges after the last beat, %0d to %0d after a write of zero",
+             readable_min, readable_max, restart_min, restart_max);
+    for (int b = 0; b < 2; b++)
+      if (started_last[b] == -100000 || stopped_first[b] == 100000) fail($sformatf("%s trials missed an outcome", names[b]));
+    if (started_last[0] > stopped_first[1] || started_last[1] > stopped_first[0])
+      fail("bit 1 takes effect outside the edges that hold does");
+    if (started_last[0] > stopped_first[0] || started_last[1] > stopped_first[1])
+      fail("a later write let a band start that an earlier one stopped");
+    if (restart_max - restart_min > 1) fail("bands let go by a write of zero start more than one edge apart");
+  endtask
+
+  // CONTROL bit 1 read back, then bit 1 with hold. A band received before an error waits for the error as well, and
+  // moving the stop from one bit to the other in two writes never lets a band through. A single write that swaps
+  // the bits may let one band start, since each bit crosses on its own, so the bench takes either outcome there.
+  task automatic stop_hold();
+    int band;
+    int first;
+    int rises_before;
+    bit started;
+    logic [31:0] from_value;
+    logic [31:0] to_value;
+    realtime written;
+    band = clean_band(-1);
+    if (band < 0) begin
+      fail("the case has no clean band to hold");
+      return;
+    end
+    zero_band();
+
+    // read back
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL before bit 1 is written");
+    ahb_write_read(REG_CONTROL, CONTROL_STOP, CONTROL_STOP);
+    ahb_expect(REG_CONTROL, CONTROL_STOP, "CONTROL with bit 1 written");
+    ahb_write_read(REG_CONTROL, 32'hffff_fffe, CONTROL_STOP);
+    ahb_write_read(REG_CONTROL, 32'hffff_fffd, CONTROL_HOLD);
+    ahb_write_read(REG_CONTROL, 32'h0000_0003, 32'h3);
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    @(negedge ahb_clk);
+    transfer_address[0] = REG_CONTROL;
+    transfer_write[0] = 1'b0;
+    transfer_address[1] = REG_CONTROL;
+    transfer_write[1] = 1'b1;
+    transfer_data[1] = CONTROL_HOLD;
+    transfer_address[2] = REG_CONTROL;
+    transfer_write[2] = 1'b0;
+    ahb_execute(3);
+    if (transfer_data[0] !== CONTROL_STOP || transfer_data[2] !== CONTROL_HOLD)
+      fail($sformatf("read, write, read of CONTROL bit 1 gave %08h and %08h", transfer_data[0], transfer_data[2]));
+    ahb_write(REG_CONTROL, 32'h0);
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after bit 1 was written as zero");
+
+    // a clean band, then an error band, both behind hold and stop
+    ahb_write(REG_CONTROL, 32'h3);
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_case_band(band);
+    add_late_error_band(3);
+    expect_band(band);
+    expect_band(ZERO_BAND);
+    rises_before = rise_times.size();
+    start_stream(first, build_beat);
+    wait_stream(20000);
+    wait_core(200);
+    expect_stopped(600, 32'h3, "with hold and stop on error");
+    ahb_expect(REG_ERROR, 32'h8, "ERROR behind hold");
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    expect_stopped(800, 32'h3, "after hold was written as zero with an error set");
+    ahb_write(REG_CONTROL, 32'h3);
+    ahb_write(REG_ERROR, 32'h8);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after a clear behind hold");
+    expect_stopped(800, 32'h3, "with hold after the error was cleared");
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    wait_released(band_order_total, 40000);
+    if (rise_times.size() != rises_before + 2) fail("the bands behind hold and stop did not both become readable");
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the bands behind hold");
+    ahb_write(REG_CONTROL, 32'h0);
+
+    // bit 0 to bit 1 and back in two writes one ahb_clk cycle apart, four times at shifting phases against core_clk,
+    // with bit 3 of ERROR set
+    range_set(4'b1000, 1);
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_clear_pair(9, 1'b1, 1'b1);
+    for (int round = 0; round < 6; round++) begin
+      from_value = round % 2 == 0 ? CONTROL_HOLD : CONTROL_STOP;
+      to_value = round % 2 == 0 ? CONTROL_STOP : CONTROL_HOLD;
+      ahb_write(REG_CONTROL, from_value);
+      expect_band(ZERO_BAND);
+      rises_before = rise_times.size();
+      start_stream(first, first + 2);
+      wait_stream(2000);
+      wait_core(40 + 3 * round);
+      @(negedge ahb_clk);
+      if (round >= 4) begin
+        // one write that swaps the bits
+        transfer_address[0] = REG_CONTROL;
+        transfer_write[0] = 1'b1;
+        transfer_data[0] = to_value;
+        ahb_execute(1);
+        wait_core(1200);
+        started = rise_times.size() > rises_before;
+        $display("a write from %08h to %08h with an error set %s a band start (either is allowed)", from_value, to_value,
+                 started ? "let" : "did not let");
+        if (!started) begin
+          ahb_expect(REG_STATUS, 32'h0, "STATUS after a write that swaps CONTROL bits");
+        end
+      end else begin
+        transfer_address[0] = REG_CONTROL;
+        transfer_write[0] = 1'b1;
+        transfer_data[0] = 32'h3;
+        transfer_address[1] = REG_CONTROL;
+        transfer_write[1] = 1'b1;
+        transfer_data[1] = to_value;
+        ahb_execute(2);
+        expect_stopped(800, 32'h3, $sformatf("after CONTROL went from %08h to %08h in two writes", from_value, to_value));
+      end
+      ahb_write(REG_CONTROL, 32'h0);
+      wait_released(band_order_total, 40000);
+    end
+    ahb_write(REG_ERROR, 32'h8);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the two-write trials");
+  endtask
+
+  // A band stopped by bits 0 and 3 of ERROR, cleared by a write and a second one merged into it, and then one
+  // stopped by bits 0 and 2 where the merged write names bit 1, which is not set. A hold release first gives the
+  // edges from a write of CONTROL to the band's rise, so the bench knows each start within one edge.
+  task automatic stop_clears();
+    int band;
+    int first;
+    int rises_before;
+    int by_write;
+    int earliest;
+    int latest;
+    bit stop_reads;
+    logic [31:0] data;
+    realtime written;
+    realtime sampled;
+    realtime still_set;
+    band = clean_band(-1);
+    if (band < 0) begin
+      fail("the case has no clean band to stop");
+      return;
+    end
+    zero_band();
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_case_band(band);
+
+    // the band behind hold, let go by a write of zero
+    ahb_write(REG_CONTROL, CONTROL_HOLD);
+    expect_band(band);
+    rises_before = rise_times.size();
+    start_stream(first, build_beat);
+    wait_stream(20000);
+    wait_core(600);
+    @(negedge ahb_clk);
+    write_control(32'h0, written);
+    wait_rise_after(rises_before, 20000, "after hold was written as zero");
+    by_write = edges_between(written, rise_times[rises_before]);
+    wait_released(band_order_total, 40000);
+
+    // bits 0 and 3, a clear of bit 0 and a clear of bit 3 merged into it
+    range_set(4'b1001, 0);
+    ahb_expect(REG_ERROR, 32'h9, "ERROR before merged clears while stopped");
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    build_beat = beat_total + 1;
+    add_case_band(band);
+    expect_band(band);
+    rises_before = rise_times.size();
+    start_stream(first, build_beat);
+    wait_stream(20000);
+    wait_core(600);
+    expect_stopped(600, 32'h3, "with bits 0 and 3 set");
+    @(negedge ahb_clk);
+    transfer_address[0] = REG_ERROR;
+    transfer_write[0] = 1'b1;
+    transfer_data[0] = 32'h1;
+    transfer_address[1] = REG_ERROR;
+    transfer_write[1] = 1'b1;
+    transfer_data[1] = 32'h8;
+    ahb_execute(2);
+    written = $realtime - 0.5 * AHB_PERIOD_NS;
+
+    // a read that shows bit 3 tells that the core held it three ahb_clk cycles before the read's sample
+    still_set = written;
+    stop_reads = 1'b0;
+    while (!stop_reads) begin
+      read_error_at(0.0, data, sampled);
+      if (data[3]) still_set = sampled - 3.0 * AHB_PERIOD_NS;
+      if (data[0] && sampled >= written + 7.0 * AHB_PERIOD_NS) fail($sformatf("ERROR reads %08h after its clear of bit 0", data));
+      stop_reads = data[3:0] == 4'b0000 || sampled > written + 30.0 * AHB_PERIOD_NS;
+    end
+    if (data !== 32'h0) fail($sformatf("ERROR reads %08h 24 cycles after a merged clear while stopped", data));
+    wait_rise_after(rises_before, 20000, "after a merged clear left no error bit");
+    if (rise_times.size() > rises_before) begin
+      earliest = edges_between(written, rise_times[rises_before]) - by_write + 3;
+      latest = earliest + 1;
+      $display("merged clear: the band was readable %0d edges after the merged write, %0d after a hold release",
+               edges_between(written, rise_times[rises_before]), by_write);
+      if (latest < 2) fail("a band started before the merged clear that let it go");
+      if (core_edge_after(written, latest - 1) < still_set)
+        fail("a band started while ERROR still showed bit 3 set");
+      if (core_edge_after(written, earliest - 1) > written + 24.0 * AHB_PERIOD_NS + CORE_PERIOD_NS)
+        fail("a band started later than a merged clear's bound");
+    end
+    wait_released(band_order_total, 40000);
+
+    // bits 0 and 2, a clear of bit 0 and a merged one of bit 1 leave bit 2, so the band waits
+    ahb_write(REG_CONTROL, 32'h0);
+    range_set(4'b0101, 1);
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    ahb_expect(REG_ERROR, 32'h5, "ERROR before merged clears that leave bit 2");
+    build_beat = beat_total + 1;
+    add_case_band(band);
+    expect_band(band);
+    rises_before = rise_times.size();
+    start_stream(first, build_beat);
+    wait_stream(20000);
+    wait_core(600);
+    @(negedge ahb_clk);
+    transfer_address[0] = REG_ERROR;
+    transfer_write[0] = 1'b1;
+    transfer_data[0] = 32'h1;
+    transfer_address[1] = REG_ERROR;
+    transfer_write[1] = 1'b1;
+    transfer_data[1] = 32'h2;
+    ahb_execute(2);
+    expect_stopped(1000, 32'h3, "after merged clears that leave bit 2 set");
+    ahb_expect(REG_ERROR, 32'h4, "ERROR after merged clears of bits 0 and 1");
+    ahb_write(REG_ERROR, 32'h4);
+    wait_released(band_order_total, 40000);
+    if (rise_times.size() != rises_before + 1) fail("the band did not start after the last error bit was cleared");
+    ahb_write(REG_CONTROL, 32'h0);
+  endtask
+
+  // A core reset while an error band and a clean one are stopped and the stream waits. Both are lost, ERROR reads
+  // zero and CONTROL keeps bit 1. A band offered from the first cycle after the reset, whose one pair is out of
+  // window, must be stopped by the bit again. The second reset meets that band stopped, and the band offered after
+  // it is let go by a clear.
+  task automatic stop_core_reset();
+    int band;
+    int first;
+    int second;
+    int third;
+    int rises_before;
+    logic [31:0] data;
+    realtime sampled;
+    band = clean_band(-1);
+    if (band < 0) begin
+      fail("the case has no clean band to stop");
+      return;
+    end
+    zero_band();
+    wait_released(band_order_total, 40000);
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_late_error_band(1);
+    add_case_band(band);
+    for (int i = 0; i < 64; i++) add_clear_pair(i % 32, i == 0, i == 63);
+    second = build_beat;
+    add_range_pair(2, 1'b1, 1'b1);
+    add_case_band(band);
+    third = build_beat;
+    add_range_pair(3, 1'b1, 1'b1);
+
+    rises_before = rise_times.size();
+    start_stream(first, second);
+    wait_core(1500);
+    if (stream_next >= second) fail("the stream went on past two closed bands before a core reset");
+    expect_stopped(600, 32'h3, "before a core reset");
+    ahb_expect(REG_ERROR, 32'h2, "ERROR before a core reset while stopped");
+
+    for (int round = 0; round < 2; round++) begin
+      // the next band's first beat is offered from the edge at which the reset ends
+      @(negedge core_clk);
+      #(CORE_PERIOD_NS / 4.0);
+      core_reset_event = 1'b1;
+      core_rst_n = 1'b0;
+      wait_core(4);
+      @(posedge core_clk);
+      watch_beat = (round == 0 ? second : third) + 1;
+      watch_time = -1.0;
+      stream_next = round == 0 ? second : third;
+      stream_stop = round == 0 ? third : build_beat;
+      @(negedge core_clk);
+      core_rst_n = 1'b1;
+      @(negedge ahb_clk);
+      transfer_address[0] = REG_CONTROL;
+      transfer_write[0] = 1'b0;
+      ahb_execute(1);
+      if (transfer_data[0] !== CONTROL_STOP)
+        fail($sformatf("CONTROL reads %08h in the first cycle after a core reset", transfer_data[0]));
+      read_error_at(0.0, data, sampled);
+      if (data !== 32'h0 && !(data === 32'h8 && watch_time >= 0.0 && sampled >= watch_time + 3.0 * CORE_PERIOD_NS))
+        fail($sformatf("ERROR reads %08h right after a core reset while stopped", data));
+      wait_core(400);
+      expect_stopped(1000, 32'h3, "after an out-of-window pair in the first cycle after a core reset");
+      ahb_expect(REG_ERROR, 32'h8, "ERROR after an out-of-window pair right after a core reset");
+      ahb_expect(REG_CONTROL, CONTROL_STOP, "CONTROL after a core reset");
+      ahb_expect(REG_BAND_COUNT, 32'h0, "BAND_COUNT after a core reset while stopped");
+    end
+    if (rise_times.size() != rises_before) fail("a band lost in a core reset became readable");
+
+    // the last band is let go by a clear
+    expect_band(ZERO_BAND);
+    ahb_write(REG_ERROR, 32'h8);
+    wait_released(band_order_total, 40000);
+    watch_beat = -1;
+    if (rise_times.size() != rises_before + 1) fail("the band stopped after a core reset did not start after a clear");
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the core reset trials");
+    ahb_write(REG_CONTROL, 32'h0);
+  endtask
+
+  // A register reset while an error band, a clean band and a long one wait behind bit 1. CONTROL returns to zero,
+  // so the error band starts within the bound of a write of zero, and the error bit stays. A write of bit 1 in the
+  // first cycle after the reset reaches the core long before the error band has finished, so the clean band stops.
+  task automatic stop_ahb_reset();
+    int band;
+    int first;
+    int by_write;
+    int by_reset;
+    int rises_before;
+    realtime written;
+    realtime fell;
+    band = clean_band(-1);
+    if (band < 0) begin
+      fail("the case has no clean band to stop");
+      return;
+    end
+    zero_band();
+    late_error_trial(3, 1'b0, band, by_write, written);
+
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_late_error_band(3);
+    add_case_band(band);
+    for (int i = 0; i < 64; i++) add_clear_pair(i % 32, i == 0, i == 63);
+    expect_band(ZERO_BAND);
+    rises_before = rise_times.size();
+    start_stream(first, build_beat);
+    wait_core(1500);
+    expect_stopped(600, 32'h3, "before a register reset");
+
+    @(negedge ahb_clk);
+    #3;
+    fell = $realtime;
+    ahb_rst_n = 1'b0;
+    repeat (3) @(posedge ahb_clk);
+    #1;
+    ahb_rst_n = 1'b1;
+    @(negedge ahb_clk);
+    transfer_address[0] = REG_CONTROL;
+    transfer_write[0] = 1'b1;
+    transfer_data[0] = CONTROL_STOP;
+    transfer_address[1] = REG_CONTROL;
+    transfer_write[1] = 1'b0;
+    transfer_address[2] = REG_ERROR;
+    transfer_write[2] = 1'b0;
+    ahb_execute(3);
+    if (transfer_data[1] !== CONTROL_STOP)
+      fail($sformatf("CONTROL reads %08h after a write of bit 1 in the first cycle after a register reset", transfer_data[1]));
+    if (transfer_data[2] !== 32'h8) fail($sformatf("ERROR reads %08h after a register reset while stopped", transfer_data[2]));
+
+    wait_rise_after(rises_before, 20000, "after a register reset while stopped");
+    if (rise_times.size() > rises_before) begin
+      by_reset = edges_between(fell, rise_times[rises_before]);
+      $display("register reset: readable %0d edges after ahb_rst_n fell, %0d after bit 1 was written as zero", by_reset,
+               by_write);
+      if (by_reset < by_write - 1 || by_reset > by_write + 1)
+        fail($sformatf("a band stopped by bit 1 was readable %0d edges after a register reset, %0d after a write of zero",
+                       by_reset, by_write));
+    end
+    wait_released(band_order_total, 40000);
+    ahb_wait(4);
+    expect_stopped(1000, 32'h3, "after bit 1 was written in the first cycle after a register reset");
+    ahb_expect(REG_ERROR, 32'h8, "ERROR after a register reset");
+
+    expect_band(band);
+    expect_band(ZERO_BAND);
+    ahb_write(REG_ERROR, 32'h8);
+    wait_stream(30000);
+    wait_released(band_order_total, 40000);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the register reset trials");
+    ahb_write(REG_CONTROL, 32'h0);
+  endtask
+
   task automatic range_tests();
     string name;
     int from;
@@ -1873,6 +2639,12 @@ module rast_top_tb;
         else if (name == "range_clears") range_clears();
         else if (name == "range_core_reset") range_core_reset();
         else if (name == "range_ahb_reset") range_ahb_reset();
+        else if (name == "stop_errors") stop_errors();
+        else if (name == "stop_edges") stop_edges();
+        else if (name == "stop_hold") stop_hold();
+        else if (name == "stop_clears") stop_clears();
+        else if (name == "stop_core_reset") stop_core_reset();
+        else if (name == "stop_ahb_reset") stop_ahb_reset();
         else if (name.substr(0, 5) == "range_") range_case(name);
         else fail($sformatf("no test %s", name));
       end
@@ -1893,7 +2665,7 @@ module rast_top_tb;
     stream_gaps = stalls;
     format_stray = 1'b1;
     format_slow = stalls || test_name == "heavy_last";
-    format_shuffle = test_name != "workload";
+    format_shuffle = test_name != "workload" && test_name != "workload_whole";
 
     sequential = test_name == "store_overflow" || test_name == "bin_overflow" || test_name == "full256"
                  || test_name == "framing";
@@ -1927,7 +2699,7 @@ module rast_top_tb;
     else if (test_name == "ahb_reset") ahb_reset_test();
     else begin
       start_stream(1, beat_total + 1);
-      if (test_name == "workload") begin
+      if (test_name == "workload" || test_name == "workload_whole") begin
         wait_rises(1, 40000);
         ahb_poll_bits(REG_STATUS, 32'h1, 32'h1, "STATUS while the next band is painted");
       end
@@ -1938,8 +2710,10 @@ module rast_top_tb;
     else final_checks(case_errors);
 
     // Band cycles are the mean spacing of fmt_band_valid rises over the run, (last rise - first rise) / (bands - 1),
-    // with the stream and the formatter at full rate.
-    if (test_name == "workload") begin
+    // with the stream and the formatter at full rate. The workload costs 256 runs in every tile at 8 lanes. The
+    // workload_whole case has every box on whole 8-pixel runs, so it costs 256 at 8 lanes and 512 at 4, the
+    // exit criterion's band at either lane count.
+    if (test_name == "workload" || test_name == "workload_whole") begin
       int band_cycles;
       if (band_rises < 2 || band_rises > MAX_ORDER) begin
         fail("workload made too few bands to measure");
