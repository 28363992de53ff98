--- a/rtl/ofe_gather.sv
+++ b/rtl/ofe_gather.sv
@@ -35,7 +35,8 @@
   output logic                    admit_stripe_last,
   input  logic [11:0]             rows_ready,
   input  logic                    fill_odd,
-  input  logic                    fill_write
+  input  logic                    fill_write,
+  output logic [23:0]             clamp_count
 );
 
   localparam int QUEUE_DEPTH = 10;
@@ -93,6 +94,8 @@
   logic [3:0]         row_far;
   logic [3:0]         bank_row [4];
   logic [5:0]         bank_column [4];
+  logic               clamp_hit;
+  logic               count_clock;
 
   // g2
   logic [3:0]         g2_select;
@@ -319,6 +322,26 @@
     end
   end
 
+  // clamp count
+  // The count is cleared only by a pass's start, never by rst, so the register file can
+  // still load a finished pass's count after a core reset, and its gate leaves rst out.
+  assign clamp_hit = (sample_x > 17'sd383) | (sample_x < -17'sd384) | (sample_y > 17'sd383) | (sample_y < -17'sd384);
+
+  ofe_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (pass_start | (valid[1] & clamp_hit)),
+    .test_enable (scan_en),
+    .gated_clk   (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
+    if (pass_start) begin
+      clamp_count <= '0;
+    end else begin
+      clamp_count <= clamp_count + 24'd1;
+    end
+  end
+
   // u and u + 1 (window columns), j and j + 1 modulo 16 (window rows)
   assign column_near = g1_column6 + {{2{ex[9]}}, ex[9:6]};
   assign column_far = g1_column7 + {{2{ex[9]}}, ex[9:6]};
--- a/rtl/ofe_regs.sv
+++ b/rtl/ofe_regs.sv
@@ -25,10 +25,11 @@
   input  logic        core_ack,
   input  logic        core_reset_flag,
   input  logic        core_error_cur,
-  input  logic        core_error_ref
+  input  logic        core_error_ref,
+  input  logic [23:0] core_clamp_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_4532;
 
   localparam logic [9:0] ADDR_ID     = 10'h000;
   localparam logic [9:0] ADDR_CTRL   = 10'h001;
@@ -37,6 +38,7 @@
   localparam logic [9:0] ADDR_SIZE   = 10'h004;
   localparam logic [9:0] ADDR_SHIFT  = 10'h005;
   localparam logic [9:0] ADDR_LAMBDA = 10'h006;
+  localparam logic [9:0] ADDR_CLAMPED = 10'h007;
 
   logic        data_valid;
   logic        data_write;
@@ -82,6 +84,8 @@
   logic [5:1]  clear_bits;
   logic        config_clk;
   logic        held_clk;
+  logic        clamped_clk;
+  logic [23:0] clamped;
 
   assign ahb_hreadyout = 1'b1;
   assign ahb_hresp = 1'b0;
@@ -253,6 +257,27 @@
     end
   end
 
+  // clamp count of the last pass
+  // The count in the clk domain has been still for the idle synchronizer's two cycles when a
+  // pass ends here, and no pass starts before the next START, so it is taken without a
+  // synchronizer. ABORTED and the register reset load zero.
+  ofe_clock_gate u_clamped_gate (
+    .clk         (hclk),
+    .enable      (pass_end | ~ahb_hresetn),
+    .test_enable (scan_en),
+    .gated_clk   (clamped_clk)
+  );
+
+  always_ff @(posedge clamped_clk) begin
+    if (!ahb_hresetn) begin
+      clamped <= 24'd0;
+    end else if (reset_flag_sync) begin
+      clamped <= 24'd0;
+    end else begin
+      clamped <= core_clamp_count;
+    end
+  end
+
   // read data
   always_comb begin
     ahb_hrdata = 32'd0;
@@ -264,6 +289,7 @@
         ADDR_SIZE:   ahb_hrdata = {5'd0, height, 5'd0, width};
         ADDR_SHIFT:  ahb_hrdata = {27'd0, build_shift};
         ADDR_LAMBDA: ahb_hrdata = {8'd0, lambda};
+        ADDR_CLAMPED: ahb_hrdata = {8'd0, clamped};
         default:     ahb_hrdata = 32'd0;
       endcase
     end
--- a/rtl/sealskin_ofe.sv
+++ b/rtl/sealskin_ofe.sv
@@ -104,6 +104,7 @@
   logic [11:0] rows_ready;
   logic fill_odd;
   logic fill_write;
+  logic [23:0] clamp_count;
 
   logic build_valid;
   ofe_pkg::tag_t build_tag;
@@ -165,7 +166,8 @@
     .core_ack        (core_ack),
     .core_reset_flag (core_reset_flag),
     .core_error_cur  (core_error_cur),
-    .core_error_ref  (core_error_ref)
+    .core_error_ref  (core_error_ref),
+    .core_clamp_count (clamp_count)
   );
 
   // sequencer
@@ -295,7 +297,8 @@
     .admit_stripe_last (admit_stripe_last),
     .rows_ready        (rows_ready),
     .fill_odd          (fill_odd),
-    .fill_write        (fill_write)
+    .fill_write        (fill_write),
+    .clamp_count       (clamp_count)
   );
 
   ofe_window u_window (
