--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -100,7 +100,7 @@
   int beat_total;
   int band_total;
   int band_start [0:MAX_BANDS];
-  logic [2:0] case_errors;
+  logic [3:0] case_errors;
 
   // Shared state
   int errors = 0;
@@ -603,7 +603,7 @@
   endtask
 
   // A write to ERROR whose data phase ends gap + 1 cycles before ahb_rst_n falls
-  task automatic clear_then_reset(input logic [2:0] named, input int gap);
+  task automatic clear_then_reset(input logic [3:0] named, input int gap);
     @(negedge ahb_clk);
     ahb_busy = 1'b1;
     ahb_hsel = 1'b1;
@@ -613,7 +613,7 @@
     ahb_hsize = 3'b010;
     @(negedge ahb_clk);
     ahb_idle();
-    ahb_hwdata = {29'b0, named};
+    ahb_hwdata = {28'b0, named};
     repeat (gap) @(negedge ahb_clk);
     ahb_reset_pulse(1'b0);
   endtask
@@ -630,7 +630,7 @@
   // A write to ERROR whose data phase ends about gap ahb_clk cycles before core_rst_n falls, or during that data
   // phase for gap 0. While the core is in reset ERROR, STATUS and BAND_COUNT read zero, and a second clear is
   // written.
-  task automatic clear_then_core_reset(input logic [2:0] named, input int gap, input logic [2:0] during);
+  task automatic clear_then_core_reset(input logic [3:0] named, input int gap, input logic [3:0] during);
     @(negedge ahb_clk);
     ahb_busy = 1'b1;
     ahb_hsel = 1'b1;
@@ -640,7 +640,7 @@
     ahb_hsize = 3'b010;
     @(negedge ahb_clk);
     ahb_idle();
-    ahb_hwdata = {29'b0, named};
+    ahb_hwdata = {28'b0, named};
     repeat (gap) @(negedge ahb_clk);
     ahb_busy = 1'b0;
 
@@ -653,7 +653,7 @@
     ahb_expect(REG_ERROR, 32'h0, $sformatf("ERROR in a core reset %0d cycles after a clear", gap));
     ahb_expect(REG_STATUS, 32'h0, $sformatf("STATUS in a core reset %0d cycles after a clear", gap));
     ahb_expect(REG_BAND_COUNT, 32'h0, $sformatf("BAND_COUNT in a core reset %0d cycles after a clear", gap));
-    ahb_write(REG_ERROR, {29'b0, during});
+    ahb_write(REG_ERROR, {28'b0, during});
     @(negedge core_clk);
     core_rst_n = 1'b1;
   endtask
@@ -713,13 +713,13 @@
   task automatic check_band_errors(input int band);
     logic [31:0] expected;
     logic [31:0] remaining;
-    expected = {29'b0, band_errors[1 + band][2:0]};
+    expected = {28'b0, band_errors[1 + band][3:0]};
     ahb_expect(REG_ERROR, expected, $sformatf("ERROR after band %0d", band));
 
     // a clear shows within 8 ahb_clk cycles
     if ($countones(expected) > 1) begin
       remaining = expected;
-      for (int b = 0; b < 3; b++) begin
+      for (int b = 0; b < 4; b++) begin
         if (expected[b]) begin
           ahb_write(REG_ERROR, 32'h1 << b);
           ahb_wait(8);
@@ -729,7 +729,7 @@
       end
     end else if (expected != 32'h0) begin
       ahb_write(REG_ERROR, 32'h0);
-      ahb_write(REG_ERROR, ~expected & 32'h7);
+      ahb_write(REG_ERROR, ~expected & 32'hf);
       ahb_wait(12);
       ahb_expect(REG_ERROR, expected, "ERROR after writing zeros to it");
       ahb_write(REG_ERROR, expected);
@@ -738,16 +738,16 @@
     end
   endtask
 
-  task automatic final_checks(input logic [2:0] expected_error);
+  task automatic final_checks(input logic [3:0] expected_error);
     wait_released(band_order_total, 60000);
     wait_core(2000);
     if (band_rises != band_order_total)
       fail($sformatf("%0d bands became readable, expected %0d", band_rises, band_order_total));
     ahb_expect(REG_STATUS, 32'h0, "STATUS when idle");
     ahb_expect(REG_BAND_COUNT, 32'(rises_since_reset), "BAND_COUNT");
-    ahb_expect(REG_ERROR, {29'b0, expected_error}, "ERROR at the end");
-    if (expected_error != 3'b000) begin
-      ahb_write(REG_ERROR, {29'b0, expected_error});
+    ahb_expect(REG_ERROR, {28'b0, expected_error}, "ERROR at the end");
+    if (expected_error != 4'b0000) begin
+      ahb_write(REG_ERROR, {28'b0, expected_error});
       ahb_wait(8);
       ahb_expect(REG_ERROR, 32'h0, "ERROR after the final clear");
     end
@@ -827,11 +827,12 @@
     if (test_name == "flash") close_by_first(0);
     if (test_name == "clipped") append_far_band();
 
-    case_errors = 3'b000;
-    for (int k = 0; k < band_total; k++) case_errors |= band_errors[1 + k][2:0];
+    case_errors = 4'b0000;
+    for (int k = 0; k < band_total; k++) case_errors |= band_errors[1 + k][3:0];
 
     // Bands as the stream receiver frames them. A beat with prim_first where it should be low closes the
-    // band before it, so that band's input ends on that beat and its framing error belongs to it.
+    // band before it, so that band's input ends on that beat and its framing error belongs to it. The range
+    // error of a band comes from its first 256 shapes.
     begin
       int bands;
       bit in_step;
@@ -839,11 +840,15 @@
       bit first_pair;
       bit framing;
       bit closes;
+      int shapes;
+      bit range;
       bands = 0;
       in_step = 1'b0;
       have_beat0 = 1'b0;
       first_pair = 1'b1;
       framing = 1'b0;
+      shapes = 0;
+      range = 1'b0;
       band_start[0] = 1;
       for (int i = 1; i <= beat_total; i++) begin
         closes = 1'b0;
@@ -861,15 +866,24 @@
           have_beat0 = 1'b0;
           first_pair = beats[i][26];
           closes = beats[i][26];
+          if (!beats[i][27]) begin
+            shapes++;
+            if (shapes <= 256 && outside_window(beats[i - 1][63:0], beats[i][63:0])) range = 1'b1;
+          end
         end
 
         if (closes) begin
           if (bands < band_total && band_errors[1 + bands][2] != framing)
             fail($sformatf("case marks band %0d framing error %0b, its stream gives %0b", bands,
                            band_errors[1 + bands][2], framing));
+          if (bands < band_total && band_errors[1 + bands][3] != range)
+            fail($sformatf("case marks band %0d range error %0b, its stream gives %0b", bands,
+                           band_errors[1 + bands][3], range));
           bands++;
           if (bands <= MAX_BANDS) band_start[bands] = i + 1;
           framing = 1'b0;
+          shapes = 0;
+          range = 1'b0;
         end
       end
       if (bands != band_total || band_start[band_total] != beat_total + 1)
@@ -877,10 +891,10 @@
                        band_start[band_total] - 1));
     end
 
-    // every coordinate lies in the parser's clipping window
+    // every coordinate lies in the parser's clipping window, except in the range cases
     if (beat_total % 2 != 0) fail($sformatf("case has %0d beats, not whole primitives", beat_total));
     for (int i = 2; i <= beat_total; i += 2) begin
-      if (!beats[i][27]) begin
+      if (!beats[i][27] && name.substr(0, 5) != "range_") begin
         int half;
         int low;
         half = int'(beats[i][11:0]) > int'(beats[i][23:12]) ? int'(beats[i][11:0]) : int'(beats[i][23:12]);
@@ -940,7 +954,7 @@
     order_case(2);
     start_stream(1, beat_total + 1);
     wait_released(band_total, 40000);
-    ahb_expect(REG_ERROR, {29'b0, case_errors}, "ERROR before the core reset");
+    ahb_expect(REG_ERROR, {28'b0, case_errors}, "ERROR before the core reset");
     ahb_expect(REG_BAND_COUNT, 32'(band_total), "BAND_COUNT before the core reset");
     ahb_write(REG_CONTROL, 32'h1);
 
@@ -971,10 +985,10 @@
     // not set, so it is the reset that must clear the others. After the release the clears complete, and
     // the run that follows must keep its own errors until final_checks clears them within the bound.
     wait_released(2 * band_total, 40000);
-    ahb_expect(REG_ERROR, {29'b0, case_errors}, "ERROR before the core resets during clears");
+    ahb_expect(REG_ERROR, {28'b0, case_errors}, "ERROR before the core resets during clears");
     ahb_expect(REG_BAND_COUNT, 32'(band_total), "BAND_COUNT before the core resets during clears");
     for (int gap = 0; gap < 7; gap++) begin
-      clear_then_core_reset(~case_errors, gap, 3'b111);
+      clear_then_core_reset(~case_errors, gap, 4'b1111);
       ahb_wait(40);
     end
     ahb_expect(REG_ERROR, 32'h0, "ERROR after the core resets during clears");
@@ -991,7 +1005,7 @@
     for (int a = 0; a < BAND_WORDS; a++) words[1 + BAND_WORDS * band_total + a] = '0;
     beats[beat_total + 1] = beats[1];
     for (int i = 1; i <= beat_total; i++) beats[beat_total + 1 + i] = beats[i];
-    clear_then_core_reset(3'b011, 0, 3'b011);
+    clear_then_core_reset(4'b0011, 0, 4'b0011);
     start_stream(beat_total + 1, 2 * beat_total + 2);
     wait_stream(30000);
     wait_released(3 * band_total + 1, 40000);
@@ -1001,7 +1015,7 @@
       if (data[2] !== 1'b1 || data[1] !== 1'b0 || data[31:3] !== '0)
         fail($sformatf("ERROR reads %08h after a framing error that no clear in flight over a core reset named", data));
     end
-    ahb_write(REG_ERROR, 32'h7);
+    ahb_write(REG_ERROR, 32'hf);
     ahb_wait(8);
     ahb_expect(REG_ERROR, 32'h0, "ERROR after the clear that follows the framing error");
 
@@ -1017,8 +1031,8 @@
     order_case(2);
     start_stream(1, beat_total + 1);
     wait_released(band_total, 40000);
-    ahb_expect(REG_ERROR, {29'b0, case_errors}, "ERROR after the first run");
-    ahb_write(REG_ERROR, {29'b0, case_errors});
+    ahb_expect(REG_ERROR, {28'b0, case_errors}, "ERROR after the first run");
+    ahb_write(REG_ERROR, {28'b0, case_errors});
     ahb_wait(8);
     ahb_expect(REG_ERROR, 32'h0, "ERROR after one clear");
 
@@ -1044,7 +1058,7 @@
     transfer_address[3] = REG_ID;
     transfer_write[3] = 1'b0;
     ahb_execute(4);
-    if (transfer_data[0] !== {29'b0, case_errors})
+    if (transfer_data[0] !== {28'b0, case_errors})
       fail($sformatf("ERROR reads %08h in the first cycle after a register reset", transfer_data[0]));
     if (transfer_data[1] !== 32'h0) fail($sformatf("CONTROL reads %08h right after a register reset", transfer_data[1]));
     if (transfer_data[2] !== 32'(count_before) && transfer_data[2] !== 32'(rises_since_reset))
@@ -1067,13 +1081,13 @@
     transfer_write[3] = 1'b0;
     ahb_execute(4);
     if (transfer_data[1] !== 32'h1) fail($sformatf("write and read-back in the first cycle after a register reset read %08h", transfer_data[1]));
-    if (transfer_data[3] !== {29'b0, case_errors}) fail($sformatf("ERROR reads %08h after a second register reset", transfer_data[3]));
+    if (transfer_data[3] !== {28'b0, case_errors}) fail($sformatf("ERROR reads %08h after a second register reset", transfer_data[3]));
 
     // first reads after a reset, with the last band readable and the core otherwise idle
     wait_core(100);
     ahb_expect(REG_STATUS, 32'h2, "STATUS with the last band readable");
     ahb_expect(REG_BAND_COUNT, 32'(rises_since_reset), "BAND_COUNT with the last band readable");
-    first_read_after_reset(REG_ERROR, {29'b0, case_errors}, "ERROR");
+    first_read_after_reset(REG_ERROR, {28'b0, case_errors}, "ERROR");
     first_read_after_reset(REG_STATUS, 32'h2, "STATUS");
     first_read_after_reset(REG_BAND_COUNT, 32'(rises_since_reset), "BAND_COUNT");
 
@@ -1081,7 +1095,7 @@
     // but not set, and bit 2 is set but not named.
     for (int gap = 0; gap < 6; gap++) begin
       ahb_read(REG_ERROR, error_before);
-      clear_then_reset(3'b011, gap);
+      clear_then_reset(4'b0011, gap);
       ahb_wait(24);
       ahb_read(REG_ERROR, error_after);
       if ((error_after & ~error_before) != 0 || (error_after & 32'h4) != (error_before & 32'h4))
@@ -1090,7 +1104,7 @@
     end
 
     // a later clear still works
-    ahb_write(REG_ERROR, {29'b0, case_errors});
+    ahb_write(REG_ERROR, {28'b0, case_errors});
     ahb_wait(8);
     ahb_expect(REG_ERROR, 32'h0, "ERROR after a clear that follows the register resets");
     format_limit = MAX_ORDER;
@@ -1112,7 +1126,7 @@
       start_stream(1, beat_total + 1);
       wait_stream(30000);
       wait_released((2 + round + 1) * band_total, 40000);
-      ahb_expect(REG_ERROR, {29'b0, case_errors}, $sformatf("ERROR before merged clear %0d", round));
+      ahb_expect(REG_ERROR, {28'b0, case_errors}, $sformatf("ERROR before merged clear %0d", round));
 
       // the first write's data phase ends at cycle 0, and the second's at cycle 1 back to back or gap + 2
       @(negedge ahb_clk);
@@ -1135,24 +1149,742 @@
       second_end = gaps[round] == 0 ? 1 : gaps[round] + 2;
       ahb_wait(second_end + 3 < 8 ? 8 - second_end - 3 : 0);
       ahb_read(REG_ERROR, data);
-      if (data[2:0] & first_named[round] & case_errors)
+      if (data[3:0] & {1'b0, first_named[round]} & case_errors)
         fail($sformatf("ERROR reads %08h 8 cycles after a clear of %03b, merged clear %0d", data, first_named[round], round));
-      if (data[2:0] & ~case_errors)
+      if (data[3:0] & ~case_errors)
         fail($sformatf("ERROR reads %08h during merged clear %0d, a bit that was never set", data, round));
       ahb_wait(24);
-      ahb_expect(REG_ERROR, {29'b0, case_errors & ~(first_named[round] | second_named[round] | third_named[round])},
+      ahb_expect(REG_ERROR, {28'b0, case_errors & ~{1'b0, first_named[round] | second_named[round] | third_named[round]}},
                  $sformatf("ERROR 24 cycles after merged clear %0d of %03b then %03b and %03b", round,
                            first_named[round], second_named[round], third_named[round]));
     end
-    ahb_write(REG_ERROR, {29'b0, case_errors});
+    ahb_write(REG_ERROR, {28'b0, case_errors});
     ahb_wait(8);
     ahb_expect(REG_ERROR, 32'h0, "ERROR after the merged clears");
   endtask
 
+  // Range error
+
+  // bands that read all zero, since they hold only out-of-window and clear shapes
+  localparam int ZERO_BAND = MAX_BANDS - 1;
+  localparam int RANGE_KINDS = 8;
+
+  string then_list = "";
+  int build_beat;
+  int watch_beat = -1;
+  realtime watch_time = -1.0;
+  realtime rise_times [$];
+
+  always @(posedge core_clk) begin
+    if (watch_beat > 0 && prim_valid && prim_ready === 1'b1 && stream_presented == watch_beat) watch_time = $realtime;
+  end
+
+  always @(posedge fmt_band_valid) begin
+    if (core_checks) rise_times.push_back($realtime);
+  end
+
+  function automatic bit outside_window(input logic [63:0] beat0, input logic [63:0] beat1);
+    int half;
+    int low;
+    int x [2];
+    int y [2];
+    half = int'(beat1[11:0]) > int'(beat1[23:12]) ? int'(beat1[11:0]) : int'(beat1[23:12]);
+    low = -half - 16;
+    x[0] = int'($signed(beat0[15:0]));
+    y[0] = int'($signed(beat0[31:16]));
+    x[1] = int'($signed(beat0[47:32]));
+    y[1] = int'($signed(beat0[63:48]));
+    for (int p = 0; p < 2; p++) begin
+      if (x[p] < low || x[p] > 16384 + half + 16 || y[p] < low || y[p] > 512 + half + 16) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic logic [63:0] points(input int start_x, input int start_y, input int end_x, input int end_y);
+    return {16'(end_y), 16'(end_x), 16'(start_y), 16'(start_x)};
+  endfunction
+
+  function automatic logic [63:0] aperture(input int half_x, input int half_y, input bit rectangle, input bit dark,
+                                           input bit last);
+    return {36'b0, 1'b0, last, dark, rectangle, 12'(half_y), 12'(half_x)};
+  endfunction
+
+  task automatic add_pair(input logic [63:0] beat0, input logic [63:0] beat1, input bit first);
+    if (build_beat + 1 > MAX_BEATS) begin
+      fail("built stream does not fit the beat memory");
+      return;
+    end
+    beats[build_beat] = {3'b0, first, beat0};
+    beats[build_beat + 1] = {4'b0, beat1};
+    build_beat += 2;
+  endtask
+
+  // Dark shapes with one coordinate past the window, most of them one sixteenth past an edge and crossing the band
+  task automatic add_range_pair(input int kind, input bit first, input bit last);
+    case (kind % RANGE_KINDS)
+      0: add_pair(points(2000, 200, 2000, 512 + 40 + 17), aperture(40, 0, 1'b0, 1'b1, last), first);
+      1: add_pair(points(-60 - 17, 100, 3000, 100), aperture(20, 60, 1'b0, 1'b1, last), first);
+      2: add_pair(points(16384 + 50 + 17, 300, 15000, 300), aperture(30, 50, 1'b1, 1'b1, last), first);
+      3: add_pair(points(5000, -64 - 17, 5000, 400), aperture(64, 8, 1'b1, 1'b1, last), first);
+      // far past the window, where sums of 16 bits would wrap
+      4: add_pair(points(1000, 256, 32767, 256), aperture(4095, 0, 1'b0, 1'b1, last), first);
+      5: add_pair(points(8000, -32768, 8000, 300), aperture(100, 100, 1'b0, 1'b1, last), first);
+      // empty box far right
+      6: add_pair(points(20000, 100, 20000, 100), aperture(10, 10, 1'b1, 1'b1, last), first);
+      default: add_pair(points(100, 256, 16384 + 8 + 17, 256), aperture(8, 0, 1'b0, 1'b1, last), first);
+    endcase
+  endtask
+
+  // Clear flash in the middle of a tile's row 16
+  task automatic add_clear_pair(input int tile, input bit first, input bit last);
+    add_pair(points(512 * tile + 256, 256, 512 * tile + 256, 256), aperture(16, 16, 1'b0, 1'b0, last), first);
+  endtask
+
+  // Bands that set bits 0 to 3 on their own: 33 entries in the bin of tile 0, 257 shapes, a first beat without
+  // prim_first, and an out-of-window shape
+  task automatic add_error_bands(input logic [3:0] bits, input int kind, output int bands);
+    bands = 0;
+    if (bits[0]) begin
+      for (int i = 0; i < 33; i++) add_clear_pair(0, i == 0, i == 32);
+      bands++;
+    end
+    if (bits[1]) begin
+      for (int i = 0; i < 257; i++) add_clear_pair(i % 32, i == 0, i == 256);
+      bands++;
+    end
+    if (bits[2]) begin
+      add_clear_pair(3, 1'b0, 1'b1);
+      bands++;
+    end
+    if (bits[3]) begin
+      add_range_pair(kind, 1'b1, 1'b1);
+      bands++;
+    end
+  endtask
+
+  task automatic zero_band();
+    for (int a = 0; a < BAND_WORDS; a++) words[1 + BAND_WORDS * ZERO_BAND + a] = '0;
+  endtask
+
+  task automatic expect_band(input int band);
+    if (band_order_total >= MAX_ORDER) begin
+      fail("more bands than the bench can order");
+      return;
+    end
+    band_order[band_order_total] = band;
+    band_order_total++;
+  endtask
+
+  task automatic run_beats(input int first, input int stop);
+    start_stream(first, stop);
+    wait_stream(30000);
+    wait_released(band_order_total, 60000);
+  endtask
+
+  // Streams bands that set the error bits named and waits until they are released
+  task automatic range_set(input logic [3:0] bits, input int kind);
+    int first;
+    int bands;
+    build_beat = beat_total + 1;
+    first = build_beat;
+    add_error_bands(bits, kind, bands);
+    for (int k = 0; k < bands; k++) expect_band(ZERO_BAND);
+    run_beats(first, build_beat);
+  endtask
+
+  // Pairs of a case band, which must start with prim_first and end with last-in-band
+  function automatic int band_pairs(input int band);
+    return (band_start[band + 1] - band_start[band]) / 2;
+  endfunction
+
+  function automatic int band_shapes(input int band);
+    int shapes;
+    shapes = 0;
+    for (int i = band_start[band] + 1; i < band_start[band + 1]; i += 2) if (!beats[i][27]) shapes++;
+    return shapes;
+  endfunction
+
+  function automatic bit plain_band(input int band, input int room);
+    return band_errors[1 + band][2] == 1'b0 && beats[band_start[band]][64] && band_pairs(band) >= 2
+           && (band_start[band + 1] - band_start[band]) % 2 == 0 && band_shapes(band) + room <= 256;
+  endfunction
+
+  task automatic copy_pair(input int beat, input bit first, input bit last);
+    logic [63:0] beat1;
+    beat1 = beats[beat + 1][63:0];
+    beat1[26] = last;
+    add_pair(beats[beat][63:0], beat1, first);
+  endtask
+
+  // A read of ERROR that samples at the first ahb_clk edge at or after the given time, from a falling edge
+  task automatic read_error_at(input realtime sample_time, output logic [31:0] data, output realtime sampled);
+    while ($realtime + 1.5 * AHB_PERIOD_NS < sample_time - 0.001) @(negedge ahb_clk);
+    transfer_address[0] = REG_ERROR;
+    transfer_write[0] = 1'b0;
+    ahb_execute(1);
+    data = transfer_data[0];
+    sampled = $realtime - 1.5 * AHB_PERIOD_NS;
+  endtask
+
+  // A write to ERROR from a falling edge, and the edge that ends its data phase
+  task automatic write_error(input logic [3:0] bits, output realtime written);
+    transfer_address[0] = REG_ERROR;
+    transfer_write[0] = 1'b1;
+    transfer_data[0] = {28'b0, bits};
+    ahb_execute(1);
+    written = $realtime - 0.5 * AHB_PERIOD_NS;
+  endtask
+
+  // The case's bands, one at a time, each with its own error bits
+  task automatic range_case(input string name);
+    string main_test;
+    int base;
+    main_test = test_name;
+    test_name = name;
+    load_case(name);
+    test_name = main_test;
+    base = band_order_total;
+    for (int k = 0; k < band_total; k++) expect_band(k);
+    for (int k = 0; k < band_total; k++) begin
+      start_stream(band_start[k], band_start[k + 1]);
+      wait_stream(20000);
+      wait_released(base + k + 1, 40000);
+      check_band_errors(k);
+    end
+  endtask
+
+  // The case at full rate with out-of-window pairs after the first pair of each plain band and after every fourth,
+  // while ERROR is read back to back. Bit 3 must not show before an out-of-window beat 1 has been taken for three
+  // core_clk cycles, and must show from three ahb_clk cycles after the first band that holds one is readable.
+  task automatic range_traffic();
+    int first;
+    int kind;
+    int first_beat;
+    int first_band;
+    int rises_before;
+    int start;
+    logic [3:0] expected;
+    bit done;
+    logic [31:0] data;
+    realtime sampled;
+    build_beat = beat_total + 1;
+    first = build_beat;
+    kind = 0;
+    first_beat = -1;
+    first_band = -1;
+    expected = 4'b0000;
+    for (int k = 0; k < band_total; k++) begin
+      start = build_beat;
+      if (plain_band(k, (band_pairs(k) + 3) / 4)) begin
+        for (int j = 0; j < band_pairs(k); j++) begin
+          copy_pair(band_start[k] + 2 * j, j == 0, j == band_pairs(k) - 1);
+          if (j % 4 == 0 && j < band_pairs(k) - 1) begin
+            add_range_pair(kind, 1'b0, 1'b0);
+            kind++;
+          end
+        end
+        expected |= band_errors[1 + k][3:0] | 4'b1000;
+      end else begin
+        for (int i = band_start[k]; i < band_start[k + 1]; i++) beats[build_beat + i - band_start[k]] = beats[i];
+        build_beat += band_start[k + 1] - band_start[k];
+        expected |= band_errors[1 + k][3:0];
+      end
+
+      // the first pair that can set bit 3, or the band's first beat where the pairs cannot be told
+      if (first_beat < 0 && expected[3]) begin
+        first_band = k;
+        first_beat = start;
+        for (int i = start; i + 1 < build_beat; i += 2) begin
+          if (!beats[i + 1][27] && outside_window(beats[i][63:0], beats[i + 1][63:0])) begin
+            first_beat = i + 1;
+            break;
+          end
+        end
+      end
+    end
+    if (!expected[3]) begin
+      fail("the case has no band that an out-of-window pair can join");
+      return;
+    end
+
+    rises_before = rise_times.size();
+    for (int k = 0; k < first_band; k++) rises_before++;
+    for (int k = 0; k < band_total; k++) expect_band(k);
+    watch_beat = first_beat;
+    watch_time = -1.0;
+    done = 1'b0;
+    fork
+      begin
+        run_beats(first, build_beat);
+        done = 1'b1;
+      end
+      begin
+        while (!done) begin
+          @(negedge ahb_clk);
+          read_error_at(0.0, data, sampled);
+          if ((data & ~{28'b0, expected}) != 0)
+            fail($sformatf("ERROR reads %08h in traffic that sets only %04b", data, expected));
+          if (data[3] && (watch_time < 0.0 || sampled < watch_time + 3.0 * CORE_PERIOD_NS))
+            fail($sformatf("ERROR bit 3 shows at %0.1f ns, before an out-of-window primitive could set it", sampled));
+          if (!data[3] && rise_times.size() > rises_before
+              && sampled >= rise_times[rises_before] + 3.0 * AHB_PERIOD_NS)
+            fail($sformatf("ERROR bit 3 missing at %0.1f ns, its band became readable at %0.1f ns", sampled,
+                           rise_times[rises_before]));
+        end
+      end
+    join
+    watch_beat = -1;
+    ahb_expect(REG_ERROR, {28'b0, expected}, "ERROR after traffic with out-of-window pairs");
+    ahb_write(REG_ERROR, {28'b0, expected});
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the clear that follows the traffic");
+  endtask
+
+  // One out-of-window pair as a band, eight times at shifting phases. Reads back to back before and after its
+  // beat 1 never show bit 3 early, and the first read that samples three ahb_clk cycles after the band is readable
+  // shows it. The write that clears it shows within 8 cycles.
+  task automatic range_reads();
+    logic [31:0] data;
+    realtime sampled;
+    realtime written;
+    realtime rise;
+    realtime margin_best;
+    realtime latency_best;
+    int rises_before;
+    int first;
+    bit stop;
+    zero_band();
+    margin_best = 1.0e9;
+    latency_best = 1.0e9;
+    for (int round = 0; round < 8; round++) begin
+      build_beat = beat_total + 1;
+      first = build_beat;
+      add_range_pair(round, 1'b1, 1'b1);
+      expect_band(ZERO_BAND);
+      rises_before = rise_times.size();
+      watch_beat = first + 1;
+      watch_time = -1.0;
+      stop = 1'b0;
+      fork
+        begin
+          wait_core(3 + 5 * round);
+          start_stream(first, build_beat);
+        end
+        begin
+          @(negedge ahb_clk);
+          while (!stop) begin
+            read_error_at(0.0, data, sampled);
+            if (data[3] && (watch_time < 0.0 || sampled < watch_time + 3.0 * CORE_PERIOD_NS))
+              fail($sformatf("ERROR bit 3 shows at %0.1f ns, its beat 1 was taken at %0.1f ns", sampled, watch_time));
+            if (data[2:0] != 3'b000) fail($sformatf("ERROR reads %08h with only a range error", data));
+            stop = rise_times.size() > rises_before || (watch_time >= 0.0 && sampled > watch_time + 3.0 * CORE_PERIOD_NS);
+            if (!stop) @(negedge ahb_clk);
+          end
+        end
+      join
+
+      while (rise_times.size() <= rises_before) @(negedge ahb_clk);
+      rise = rise_times[rises_before];
+      if (rise - watch_time < latency_best) latency_best = rise - watch_time;
+      read_error_at(rise + 3.0 * AHB_PERIOD_NS, data, sampled);
+      if (sampled - rise < margin_best) margin_best = sampled - rise;
+      if (data !== 32'h8)
+        fail($sformatf("ERROR reads %08h %0.1f ns after the band of an out-of-window pair became readable", data,
+                       sampled - rise));
+      wait_released(band_order_total, 40000);
+      watch_beat = -1;
+
+      @(negedge ahb_clk);
+      write_error(4'b1000, written);
+      read_error_at(written + 8.0 * AHB_PERIOD_NS, data, sampled);
+      if (data !== 32'h0) fail($sformatf("ERROR reads %08h 8 cycles after a clear of bit 3", data));
+    end
+    $display("range reads: band readable %0.1f ns after beat 1 at least, first read %0.1f ns after the rise at best",
+             latency_best, margin_best);
+    if (margin_best >= 4.0 * AHB_PERIOD_NS) fail("no read sampled within four ahb_clk cycles of a rise");
+  endtask
+
+  // Out-of-window pairs at the first and the last pair of a band, bands of them alone, and next to 32 clear shapes
+  // in the bin of tile 0, which one more entry would overflow
+  task automatic range_ends();
+    int band;
+    int first;
+    int pairs;
+    logic [3:0] own;
+    logic [3:0] expected [7];
+    int layout [7];
+    band = -1;
+    for (int k = band_total - 1; k >= 0; k--) if (plain_band(k, 2)) band = k;
+    if (band < 0) begin
+      fail("the case has no band that out-of-window pairs can join");
+      return;
+    end
+    zero_band();
+    own = band_errors[1 + band][3:0];
+    pairs = band_pairs(band);
+    for (int shape = 0; shape < 7; shape++) begin
+      build_beat = beat_total + 1;
+      first = build_beat;
+      case (shape)
+        0: begin
+          add_range_pair(shape, 1'b1, 1'b0);
+          for (int j = 0; j < pairs; j++) copy_pair(band_start[band] + 2 * j, 1'b0, j == pairs - 1);
+        end
+        1: begin
+          for (int j = 0; j < pairs; j++) copy_pair(band_start[band] + 2 * j, j == 0, 1'b0);
+          add_range_pair(shape, 1'b0, 1'b1);
+        end
+        2: add_range_pair(shape, 1'b1, 1'b1);
+        3: begin
+          add_range_pair(shape, 1'b1, 1'b0);
+          add_range_pair(shape + 1, 1'b0, 1'b1);
+        end
+        4: begin
+          for (int i = 0; i < 32; i++) add_clear_pair(0, i == 0, 1'b0);
+          add_pair(points(256, 200, 256, 512 + 40 + 17), aperture(40, 0, 1'b0, 1'b1, 1'b1), 1'b0);
+        end
+        5: begin
+          add_pair(points(-40 - 17, 256, 400, 256), aperture(40, 0, 1'b0, 1'b1, 1'b0), 1'b1);
+          for (int i = 0; i < 32; i++) add_clear_pair(0, 1'b0, i == 31);
+        end
+        default: for (int j = 0; j < pairs; j++) copy_pair(band_start[band] + 2 * j, j == 0, j == pairs - 1);
+      endcase
+      expect_band(shape < 2 || shape == 6 ? band : ZERO_BAND);
+      run_beats(first, build_beat);
+      expected[shape] = shape < 2 ? own | 4'b1000 : shape == 6 ? own : 4'b1000;
+      ahb_expect(REG_ERROR, {28'b0, expected[shape]}, $sformatf("ERROR after out-of-window band layout %0d", shape));
+      ahb_write(REG_ERROR, {28'b0, expected[shape]});
+      ahb_wait(8);
+      ahb_expect(REG_ERROR, 32'h0, $sformatf("ERROR after the clear of band layout %0d", shape));
+    end
+  endtask
+
+  // Clears of bit 3 alone and of the others, merged clears that name bit 3 with another bit, and clears that meet a
+  // new range error on either side of the clear cycle
+  task automatic range_clears();
+    logic [31:0] data;
+    logic [31:0] read_before;
+    realtime sampled;
+    realtime written;
+    realtime first_written;
+    realtime taken;
+    realtime rise;
+    logic [3:0] first_named [4] = '{4'b0010, 4'b1000, 4'b0001, 4'b0100};
+    logic [3:0] second_named [4] = '{4'b1000, 4'b0100, 4'b1010, 4'b1000};
+    logic [3:0] third_named [4] = '{4'b0001, 4'b0000, 4'b0000, 4'b0010};
+    int gaps [4] = '{0, 1, 3, 0};
+    int offsets [9] = '{-400, -150, -60, -20, 20, 80, 140, 170, 190};
+    int first;
+    int rises_before;
+    int kept;
+    int cleared;
+    int either;
+    zero_band();
+
+    // bit 3 alone, then bits 2:0 alone
+    range_set(4'b1111, 0);
+    ahb_expect(REG_ERROR, 32'hf, "ERROR with every error bit set");
+    ahb_write(REG_ERROR, 32'h8);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h7, "ERROR after a clear of bit 3 alone");
+    range_set(4'b1000, 1);
+    ahb_expect(REG_ERROR, 32'hf, "ERROR with bit 3 set again");
+    ahb_write(REG_ERROR, 32'h7);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h8, "ERROR after a clear of bits 2:0");
+    ahb_write(REG_ERROR, 32'h8);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after clears of every bit");
+
+    // merged clears, the first from every bit set
+    for (int round = 0; round < 4; round++) begin
+      range_set(4'b1111, round);
+      ahb_expect(REG_ERROR, 32'hf, $sformatf("ERROR before merged clear %0d", round));
+      @(negedge ahb_clk);
+      transfer_address[0] = REG_ERROR;
+      transfer_write[0] = 1'b1;
+      transfer_data[0] = {28'b0, first_named[round]};
+      if (gaps[round] == 0) begin
+        transfer_address[1] = REG_ERROR;
+        transfer_write[1] = 1'b1;
+        transfer_data[1] = {28'b0, second_named[round]};
+        transfer_address[2] = REG_ERROR;
+        transfer_write[2] = 1'b1;
+        transfer_data[2] = {28'b0, third_named[round]};
+        ahb_execute(third_named[round] != 4'b0000 ? 3 : 2);
+        written = $realtime - 0.5 * AHB_PERIOD_NS;
+        first_written = written - (third_named[round] != 4'b0000 ? 2.0 : 1.0) * AHB_PERIOD_NS;
+      end else begin
+        write_error(first_named[round], first_written);
+        ahb_wait(gaps[round] - 1);
+        @(negedge ahb_clk);
+        write_error(second_named[round], written);
+        if (third_named[round] != 4'b0000) begin
+          @(negedge ahb_clk);
+          write_error(third_named[round], written);
+        end
+      end
+      read_error_at(first_written + 8.0 * AHB_PERIOD_NS, data, sampled);
+      if (data[3:0] & first_named[round])
+        fail($sformatf("ERROR reads %08h 8 cycles after a clear of %04b, merged clear %0d", data, first_named[round], round));
+      read_error_at(written + 24.0 * AHB_PERIOD_NS, data, sampled);
+      if (data !== {28'b0, 4'b1111 & ~(first_named[round] | second_named[round] | third_named[round])})
+        fail($sformatf("ERROR reads %08h 24 cycles after merged clear %0d of %04b then %04b and %04b", data, round,
+                       first_named[round], second_named[round], third_named[round]));
+      ahb_write(REG_ERROR, 32'hf);
+      ahb_wait(8);
+      ahb_expect(REG_ERROR, 32'h0, $sformatf("ERROR after merged clear %0d", round));
+    end
+
+    // A clear of bit 3 against a new out-of-window pair whose beat 1 is taken at an offset from the clear's
+    // write. An error whose band was readable before the write ends is cleared, one set after the clear's bound
+    // stays, and one in between may go either way. Bit 2 stays set and is never named.
+    range_set(4'b0100, 0);
+    kept = 0;
+    cleared = 0;
+    either = 0;
+    for (int round = 0; round <= 9; round++) begin
+      ahb_read(REG_ERROR, read_before);
+      if (read_before[3] !== 1'b1) range_set(4'b1000, round);
+      ahb_expect(REG_ERROR, 32'hc, $sformatf("ERROR before clear and range error %0d", round));
+      build_beat = beat_total + 1;
+      first = build_beat;
+      add_range_pair(round, 1'b1, 1'b1);
+      expect_band(ZERO_BAND);
+      rises_before = rise_times.size();
+      watch_beat = first + 1;
+      watch_time = -1.0;
+      @(negedge ahb_clk);
+      if (round == 9) begin
+        // the write's data phase ends just after the band of the new error is readable
+        start_stream(first, build_beat);
+        while (rise_times.size() <= rises_before) @(negedge ahb_clk);
+        write_error(4'b1000, written);
+      end else begin
+        fork
+          begin
+            if (offsets[round] + 33 < 0) #(-(offsets[round] + 33) * 1.0);
+            @(negedge ahb_clk);
+            write_error(4'b1000, written);
+          end
+          begin
+            if (offsets[round] + 33 > 0) #((offsets[round] + 33) * 1.0);
+            start_stream(first, build_beat);
+          end
+        join
+      end
+      read_error_at(written + 8.0 * AHB_PERIOD_NS, data, sampled);
+      while (rise_times.size() <= rises_before) @(negedge ahb_clk);
+      rise = rise_times[rises_before];
+      taken = watch_time;
+      if (data[2:0] !== 3'b100) fail($sformatf("ERROR reads %08h after a clear of bit 3 alone", data));
+      if (data[3] && sampled < taken + 3.0 * CORE_PERIOD_NS)
+        fail($sformatf("ERROR reads %08h 8 cycles after a clear of bit 3, before the new error could be set", data));
+      wait_released(band_order_total, 40000);
+      watch_beat = -1;
+      read_error_at(rise + 3.0 * AHB_PERIOD_NS, data, sampled);
+      if (taken + 3.0 * CORE_PERIOD_NS >= written + 8.0 * AHB_PERIOD_NS) begin
+        kept++;
+        if (data !== 32'hc)
+          fail($sformatf("ERROR reads %08h after a range error %0.1f ns after a clear, which must keep it", data,
+                         taken - written));
+      end else if (rise <= written) begin
+        cleared++;
+        if (data !== 32'h4)
+          fail($sformatf("ERROR reads %08h after a clear that follows a readable range error", data));
+      end else begin
+        either++;
+        if (data !== 32'h4 && data !== 32'hc)
+          fail($sformatf("ERROR reads %08h after a clear that meets a range error", data));
+      end
+    end
+    $display("range clears: %0d kept, %0d cleared, %0d either way", kept, cleared, either);
+    if (kept == 0 || cleared == 0 || either == 0) fail("the clear and range error trials missed an order");
+    ahb_write(REG_ERROR, 32'hf);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the clear and range error trials");
+  endtask
+
+  // Core resets 0 to 4 cycles after an out-of-window beat 1 is taken, with bit 3 set before the first. Each release
+  // offers the next stream's first beat in its first cycle and reads ERROR in its first ahb_clk cycle. CONTROL holds
+  // the dispatcher until the last reset, so no band is lost after it became readable.
+  task automatic range_core_reset();
+    logic [31:0] data;
+    realtime sampled;
+    int band;
+    int first [6];
+    int stop [6];
+    band = -1;
+    for (int k = band_total - 1; k >= 0; k--) if (plain_band(k, 1)) band = k;
+    zero_band();
+    range_set(4'b1000, 0);
+    ahb_expect(REG_ERROR, 32'h8, "ERROR before the core resets");
+    ahb_write(REG_CONTROL, 32'h1);
+
+    build_beat = beat_total + 1;
+    for (int round = 0; round < 5; round++) begin
+      first[round] = build_beat;
+      add_range_pair(round, 1'b1, 1'b0);
+      for (int i = 0; i < 20; i++) add_clear_pair(i, 1'b0, i == 19);
+      stop[round] = build_beat;
+    end
+    first[5] = build_beat;
+    add_range_pair(5, 1'b1, 1'b1);
+    expect_band(ZERO_BAND);
+    if (band >= 0) begin
+      for (int j = 0; j < band_pairs(band); j++) copy_pair(band_start[band] + 2 * j, j == 0, j == band_pairs(band) - 1);
+      expect_band(band);
+    end
+    stop[5] = build_beat;
+
+    watch_beat = first[0] + 1;
+    watch_time = -1.0;
+    start_stream(first[0], stop[0]);
+    for (int round = 0; round < 5; round++) begin
+      while (watch_time < 0.0) @(posedge core_clk);
+      repeat (round) @(posedge core_clk);
+      #(CORE_PERIOD_NS / 4.0);
+      core_reset_event = 1'b1;
+      core_rst_n = 1'b0;
+      ahb_wait(3);
+      ahb_expect(REG_ERROR, 32'h0, $sformatf("ERROR in a core reset %0d cycles after an out-of-window beat 1", round));
+      if (round == 4) ahb_write(REG_CONTROL, 32'h0);
+      wait_core(4);
+
+      // the next stream's first beat is offered from the edge at which the reset ends
+      @(posedge core_clk);
+      watch_beat = first[round + 1] + 1;
+      watch_time = -1.0;
+      stream_next = first[round + 1];
+      stream_stop = stop[round + 1];
+      @(negedge core_clk);
+      core_rst_n = 1'b1;
+      @(negedge ahb_clk);
+      read_error_at(0.0, data, sampled);
+      if (data !== 32'h0 && !(data === 32'h8 && watch_time >= 0.0 && sampled >= watch_time + 3.0 * CORE_PERIOD_NS))
+        fail($sformatf("ERROR reads %08h in the first cycle after a core reset", data));
+    end
+    wait_stream(30000);
+    wait_released(band_order_total, 60000);
+    watch_beat = -1;
+    ahb_expect(REG_ERROR, {28'b0, 4'b1000 | (band >= 0 ? band_errors[1 + band][3:0] : 4'b0000)},
+               "ERROR after the stream that starts in the first cycle after a core reset");
+    ahb_write(REG_ERROR, 32'hf);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the core resets");
+  endtask
+
+  // Register resets with bit 3 set, while it is being set, and during a clear of it
+  task automatic range_ahb_reset();
+    logic [31:0] data;
+    logic [31:0] read_before;
+    realtime sampled;
+    realtime written;
+    int band;
+    int first;
+    int middle;
+    int pairs;
+    logic [3:0] own;
+    band = -1;
+    for (int k = band_total - 1; k >= 0; k--) if (plain_band(k, 1)) band = k;
+    if (band < 0) begin
+      fail("the case has no band that an out-of-window pair can join");
+      return;
+    end
+    own = band_errors[1 + band][3:0];
+    pairs = band_pairs(band);
+    zero_band();
+
+    // set, with a read and then a write in the first cycle after a reset
+    range_set(4'b1000, 0);
+    first_read_after_reset(REG_ERROR, 32'h8, "ERROR with bit 3 set");
+    ahb_reset_pulse(1'b0);
+    @(negedge ahb_clk);
+    write_error(4'b1000, written);
+    read_error_at(written + 8.0 * AHB_PERIOD_NS, data, sampled);
+    if (data !== 32'h0) fail($sformatf("ERROR reads %08h after a clear written in the first cycle after a register reset", data));
+
+    // being set: resets 0 to 3 core_clk cycles after the beat 1 of an out-of-window last pair, and the next band's
+    // first beat offered right after each reset ends
+    for (int round = 0; round < 4; round++) begin
+      build_beat = beat_total + 1;
+      first = build_beat;
+      for (int j = 0; j < pairs; j++) copy_pair(band_start[band] + 2 * j, j == 0, 1'b0);
+      add_range_pair(round, 1'b0, 1'b1);
+      middle = build_beat;
+      add_range_pair(round + 4, 1'b1, 1'b1);
+      expect_band(band);
+      expect_band(ZERO_BAND);
+      watch_beat = middle - 1;
+      watch_time = -1.0;
+      start_stream(first, middle);
+      while (watch_time < 0.0) @(posedge core_clk);
+      repeat (round) @(posedge core_clk);
+      #3;
+      ahb_rst_n = 1'b0;
+      repeat (3) @(posedge ahb_clk);
+      #1;
+      ahb_rst_n = 1'b1;
+      stream_stop = build_beat;
+      ahb_read(REG_ERROR, data);
+      if ((data & ~{28'b0, own | 4'b1000}) != 0)
+        fail($sformatf("ERROR reads %08h in the first cycle after a register reset", data));
+      wait_stream(20000);
+      wait_released(band_order_total, 40000);
+      watch_beat = -1;
+      ahb_expect(REG_ERROR, {28'b0, own | 4'b1000}, $sformatf("ERROR after a register reset %0d cycles after an out-of-window beat 1", round));
+      ahb_write(REG_ERROR, {28'b0, own | 4'b1000});
+      ahb_wait(8);
+      ahb_expect(REG_ERROR, 32'h0, "ERROR after a clear that follows a register reset");
+    end
+
+    // during a clear that names bit 3, with bit 2 set and not named
+    range_set(4'b0100, 0);
+    for (int gap = 0; gap < 6; gap++) begin
+      ahb_read(REG_ERROR, read_before);
+      if (read_before[3] !== 1'b1) begin
+        range_set(4'b1000, gap);
+        ahb_read(REG_ERROR, read_before);
+      end
+      if (read_before !== 32'hc) fail($sformatf("ERROR reads %08h before a clear ended by a register reset", read_before));
+      clear_then_reset(4'b1000, gap);
+      ahb_wait(24);
+      ahb_read(REG_ERROR, data);
+      if (data !== 32'h4 && data !== 32'hc)
+        fail($sformatf("ERROR reads %08h after a clear of bit 3 ended by a register reset %0d cycles later", data, gap + 1));
+    end
+    ahb_write(REG_ERROR, 32'hf);
+    ahb_wait(8);
+    ahb_expect(REG_ERROR, 32'h0, "ERROR after the register resets");
+  endtask
+
+  task automatic range_tests();
+    string name;
+    int from;
+    from = 0;
+    for (int i = 0; i <= then_list.len(); i++) begin
+      if (i == then_list.len() || then_list[i] == ",") begin
+        name = then_list.substr(from, i - 1);
+        from = i + 1;
+        $display("range test %s at cycle %0d", name, cycle);
+        if (name == "range_traffic") range_traffic();
+        else if (name == "range_reads") range_reads();
+        else if (name == "range_ends") range_ends();
+        else if (name == "range_clears") range_clears();
+        else if (name == "range_core_reset") range_core_reset();
+        else if (name == "range_ahb_reset") range_ahb_reset();
+        else if (name.substr(0, 5) == "range_") range_case(name);
+        else fail($sformatf("no test %s", name));
+      end
+    end
+    final_checks(4'b0000);
+  endtask
+
   initial begin
     string case_name;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("then=%s", then_list));
     stalls = $test$plusargs("stalls");
     format_releases = $test$plusargs("releases");
     stream_random = 32'h9e37_79b9 ^ seed;
@@ -1202,7 +1934,7 @@
       wait_stream(60000);
     end
 
-    if (sequential || test_name == "ahb_reset") final_checks(3'b000);
+    if (sequential || test_name == "ahb_reset") final_checks(4'b0000);
     else final_checks(case_errors);
 
     // Band cycles are the mean spacing of fmt_band_valid rises over the run, (last rise - first rise) / (bands - 1),
@@ -1217,6 +1949,8 @@
         if (band_cycles * LANES > 20800) fail($sformatf("%0d cycles a band, above 20,800 / LANES", band_cycles));
       end
     end
+    if (then_list != "") range_tests();
+
     if (responses == 0) fail("no formatter read was answered");
     else $display("FIGURE read_latency %0d", latency_max);
     if (latency_min != READ_LATENCY || latency_max != READ_LATENCY)
