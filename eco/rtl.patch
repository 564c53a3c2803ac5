diff --git a/rtl/rast_top.sv b/rtl/rast_top.sv
index 56a041d..e0d1174 100644
--- a/rtl/rast_top.sv
+++ b/rtl/rast_top.sv
@@ -177,6 +177,10 @@ module rast_top
   // band control
   logic                  hold;
   logic                  hold_sync;
+  logic                  stop_on_error;
+  logic                  stop_sync;
+  logic                  band_hold;
+  logic [3:0]            core_errors;
   logic                  band_start;
   logic                  band_bit;
   logic                  band_done;
@@ -193,6 +197,16 @@ module rast_top
     .sync_out(hold_sync)
   );
 
+  sync_2ff u_sync_stop (
+    .clk(core_clk),
+    .rst_n(core_reset_n),
+    .async_in(stop_on_error),
+    .sync_out(stop_sync)
+  );
+
+  // stop on error
+  assign band_hold = hold_sync || (stop_sync && |core_errors);
+
   band_ctrl u_band_ctrl (
     .clk(core_clk),
     .rst_n(core_reset_n),
@@ -200,7 +214,7 @@ module rast_top
     .input_buffer(input_buffer),
     .input_open(input_open),
     .flip(flip),
-    .hold(hold_sync),
+    .hold(band_hold),
     .band_start(band_start),
     .band_bit(band_bit),
     .band_done(band_done),
@@ -387,7 +401,6 @@ module rast_top
   logic                  clear_request;
   logic [3:0]            clear_mask;
   logic                  clear_acknowledge;
-  logic [3:0]            core_errors;
 
   error_flags u_error_flags (
     .clk(core_clk),
@@ -417,6 +430,7 @@ module rast_top
     .ahb_hresp(ahb_hresp),
     .ahb_hrdata(ahb_hrdata),
     .hold(hold),
+    .stop_on_error(stop_on_error),
     .clear_request(clear_request),
     .clear_mask(clear_mask),
     .clear_acknowledge(clear_acknowledge),
diff --git a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
index a78b60a..9e06df0 100644
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -11,7 +11,7 @@ module ahb_regs (
 
   input  logic        ahb_hsel,
   input  logic [11:0] ahb_haddr,
-  // only NONSEQ and SEQ matter, and no register is wider than four bits
+  // only NONSEQ and SEQ matter, and write data above bit 3 reaches no register
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  ahb_htrans,
   input  logic        ahb_hwrite,
@@ -24,6 +24,7 @@ module ahb_regs (
   output logic [31:0] ahb_hrdata,
 
   output logic        hold,
+  output logic        stop_on_error,
   output logic        clear_request,
   output logic [3:0]  clear_mask,
   input  logic        clear_acknowledge,
@@ -114,7 +115,7 @@ module ahb_regs (
       read_data = ID;
     end
     if (read_select[1]) begin
-      read_data = {31'd0, hold};
+      read_data = {30'd0, stop_on_error, hold};
     end
     if (read_select[2]) begin
       read_data = {30'd0, status};
@@ -150,8 +151,10 @@ module ahb_regs (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold <= 1'b0;
+      stop_on_error <= 1'b0;
     end else if (write_control) begin
       hold <= ahb_hwdata[0];
+      stop_on_error <= ahb_hwdata[1];
     end
   end
 
