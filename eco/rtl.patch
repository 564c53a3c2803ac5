--- a/rtl/rast_top.sv
+++ b/rtl/rast_top.sv
@@ -64,6 +64,7 @@
   logic         store_overflow;
   logic         framing_error;
   logic         bin_overflow;
+  logic         range_error;
 
   prim_rx u_prim_rx (
     .clk(core_clk),
@@ -118,7 +119,8 @@
     .out_tile_first(token_tile_first),
     .out_tile_last(token_tile_last),
     .out_group_first(token_group_first),
-    .out_group_last(token_group_last)
+    .out_group_last(token_group_last),
+    .range_error(range_error)
   );
 
   // store and bins
@@ -383,9 +385,9 @@
 
   // error bits and register file
   logic                  clear_request;
-  logic [2:0]            clear_mask;
+  logic [3:0]            clear_mask;
   logic                  clear_acknowledge;
-  logic [2:0]            core_errors;
+  logic [3:0]            core_errors;
 
   error_flags u_error_flags (
     .clk(core_clk),
@@ -393,6 +395,7 @@
     .bin_overflow(bin_overflow),
     .store_overflow(store_overflow),
     .framing_error(framing_error),
+    .range_error(range_error),
     .clear_request(clear_request),
     .clear_mask(clear_mask),
     .clear_acknowledge(clear_acknowledge),
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -11,7 +11,7 @@
 
   input  logic        ahb_hsel,
   input  logic [11:0] ahb_haddr,
-  // only NONSEQ and SEQ matter, and no register is wider than three bits
+  // only NONSEQ and SEQ matter, and no register is wider than four bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  ahb_htrans,
   input  logic        ahb_hwrite,
@@ -25,9 +25,9 @@
 
   output logic        hold,
   output logic        clear_request,
-  output logic [2:0]  clear_mask,
+  output logic [3:0]  clear_mask,
   input  logic        clear_acknowledge,
-  input  logic [2:0]  core_errors,
+  input  logic [3:0]  core_errors,
   input  logic [1:0]  core_status,
   input  logic [15:0] core_band_count_gray
 );
@@ -38,7 +38,7 @@
 
   // core values
   logic        acknowledge;
-  logic [2:0]  errors;
+  logic [3:0]  errors;
   logic [1:0]  status;
   logic [15:0] band_count_gray;
   logic [15:0] band_count;
@@ -48,8 +48,16 @@
   sync_2ff #(.WIDTH(22)) u_sync_core (
     .clk(clk),
     .rst_n(1'b1),
-    .async_in({clear_acknowledge, core_errors, core_status, core_band_count_gray}),
-    .sync_out({acknowledge, errors, status, band_count_gray})
+    .async_in({clear_acknowledge, core_errors[2:0], core_status, core_band_count_gray}),
+    .sync_out({acknowledge, errors[2:0], status, band_count_gray})
+  );
+
+  // The range error bit has a synchronizer of its own, so the bits above keep their places.
+  sync_2ff u_sync_range (
+    .clk(clk),
+    .rst_n(1'b1),
+    .async_in(core_errors[3]),
+    .sync_out(errors[3])
   );
 
   always_comb begin
@@ -112,7 +120,7 @@
       read_data = {30'd0, status};
     end
     if (read_select[3]) begin
-      read_data = {29'd0, errors};
+      read_data = {28'd0, errors};
     end
     if (read_select[4]) begin
       read_data = {16'd0, band_count};
@@ -148,10 +156,10 @@
   end
 
   // ERROR clear: writes during a handshake wait for the next one
-  logic [2:0] clear_pending;
+  logic [3:0] clear_pending;
   logic       clear_start;
 
-  assign clear_start = !clear_request && !acknowledge && clear_pending != 3'b000;
+  assign clear_start = !clear_request && !acknowledge && clear_pending != 4'b0000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -159,11 +167,11 @@
       clear_request <= 1'b0;
     end else begin
       if (clear_start) begin
-        clear_pending <= write_error ? ahb_hwdata[2:0] : 3'b000;
+        clear_pending <= write_error ? ahb_hwdata[3:0] : 4'b0000;
         clear_request <= 1'b1;
       end else begin
         if (write_error) begin
-          clear_pending <= clear_pending | ahb_hwdata[2:0];
+          clear_pending <= clear_pending | ahb_hwdata[3:0];
         end
         if (clear_request && acknowledge) begin
           clear_request <= 1'b0;
--- a/rtl/top/error_flags.sv
+++ b/rtl/top/error_flags.sv
@@ -10,16 +10,17 @@
   input  logic       bin_overflow,
   input  logic       store_overflow,
   input  logic       framing_error,
+  input  logic       range_error,
   input  logic       clear_request,
-  input  logic [2:0] clear_mask,
+  input  logic [3:0] clear_mask,
   output logic       clear_acknowledge,
-  output logic [2:0] errors
+  output logic [3:0] errors
 );
 
   logic       request;
   logic       take_mask;
   logic       clear;
-  logic [2:0] mask;
+  logic [3:0] mask;
 
   sync_2ff u_sync_request (
     .clk(clk),
@@ -42,7 +43,7 @@
       clear <= 1'b0;
       clear_acknowledge <= 1'b0;
     end else begin
-      errors <= (errors & ~(clear ? mask : 3'b000)) | {framing_error, store_overflow, bin_overflow};
+      errors <= (errors & ~(clear ? mask : 4'b0000)) | {range_error, framing_error, store_overflow, bin_overflow};
       clear <= take_mask;
       clear_acknowledge <= request;
     end
--- a/rtl/top/setup.sv
+++ b/rtl/top/setup.sv
@@ -7,7 +7,9 @@
 // the fields that pass through are registered once every second stage. The
 // whole pipeline stops while the output register waits. Widths hold the
 // clipping window, where |dx| < 2^15, |dy| < 2^14 and the squared length
-// has at most 30 bits. Outside the window the result is not specified.
+// has at most 30 bits. A primitive outside the window leaves as an empty box,
+// and a stored one raises range_error as it enters S2. The window test takes
+// S0 and is registered beside the differences.
 module setup (
   input  logic         clk,
   input  logic         rst_n,
@@ -31,7 +33,8 @@
   output logic [4:0]   out_tile_first,
   output logic [4:0]   out_tile_last,
   output logic [2:0]   out_group_first,
-  output logic [2:0]   out_group_last
+  output logic [2:0]   out_group_last,
+  output logic         range_error
 );
 
   import rast_pkg::*;
@@ -187,6 +190,26 @@
   assign row_first = row_first_full < 0 ? 11'sd0 : row_first_full;
   assign row_last = row_last_full > 11'sd31 ? 11'sd31 : row_last_full;
 
+  // clipping window
+  logic outside;
+  logic outside_s1;
+
+  window_check u_window_check (
+    .start_x(start_x),
+    .start_y(start_y),
+    .end_x(end_x),
+    .end_y(end_y),
+    .half_x(half_x),
+    .half_y(half_y),
+    .outside(outside)
+  );
+
+  always_ff @(posedge stage_clk[1]) begin
+    outside_s1 <= outside;
+  end
+
+  assign range_error = load[2] && store && outside_s1;
+
   always_comb begin
     pass_s1.low = rect ? {box_y_min, box_x_min} : {start_y, start_x};
     pass_s1.half_x = half_x;
@@ -197,7 +220,7 @@
     pass_s1.column_last = column_last[9:0];
     pass_s1.group_first = row_first[4:2];
     pass_s1.group_last = row_last[4:2];
-    pass_s1.empty = column_first > column_last || row_first > row_last;
+    pass_s1.empty = column_first > column_last || row_first > row_last || outside_s1;
     pass_s1.index = index;
     pass_s1.store = store;
     pass_s1.last = last;
--- a/rtl/top/window_check.sv
+++ b/rtl/top/window_check.sv
@@ -0,0 +1,34 @@
+// Clipping window test of a primitive's end points.
+// A coordinate is inside when it lies in -h - 16 to limit + h + 16, edges
+// included, with h the larger half-size and the limit 16,384 for x and 512
+// for y. Sums are one bit wider than the coordinates, so none can wrap.
+module window_check (
+  input  logic signed [15:0] start_x,
+  input  logic signed [15:0] start_y,
+  input  logic signed [15:0] end_x,
+  input  logic signed [15:0] end_y,
+  input  logic [11:0]        half_x,
+  input  logic [11:0]        half_y,
+  output logic               outside
+);
+
+  logic [11:0]        half;
+  logic signed [16:0] margin;
+
+  assign half = half_x > half_y ? half_x : half_y;
+  assign margin = 17'sd16 + $signed({5'd0, half});
+
+  // below the low edge, or above the high edge
+  function automatic logic beyond(input logic signed [15:0] coordinate, input logic signed [16:0] limit,
+                                  input logic signed [16:0] reach);
+    logic signed [16:0] low;
+    logic signed [16:0] high;
+    low = 17'(coordinate) + reach;
+    high = limit + reach - 17'(coordinate);
+    return low < 0 || high < 0;
+  endfunction
+
+  assign outside = beyond(start_x, 17'sd16384, margin) || beyond(end_x, 17'sd16384, margin)
+                || beyond(start_y, 17'sd512, margin) || beyond(end_y, 17'sd512, margin);
+
+endmodule
