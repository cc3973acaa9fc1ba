diff -ruN base/rtl/fts_reduction.sv new/rtl/fts_reduction.sv
--- base/rtl/fts_reduction.sv	2026-12-26 19:03:32.007219566 +0000
+++ new/rtl/fts_reduction.sv	2026-12-26 19:03:32.145125907 +0000
@@ -2,7 +2,8 @@
 // Each of the four lanes (dac0 I and Q, dac1 I and Q) adds the tiles in its
 // output's mask, shifts right rounding to nearest with ties away from zero, and
 // saturates to 16 bits, one register stage each. The DAC registers load zero
-// while BIST is active.
+// while BIST is active. out_clamped flags each output whose I or Q register
+// loads a clamped value at the next edge.
 module fts_reduction
   import fts_pkg::N_TILES;
   import fts_pkg::SUM_W;
@@ -21,7 +22,8 @@
   output logic [DAC_W-1:0] dac0_i,
   output logic [DAC_W-1:0] dac0_q,
   output logic [DAC_W-1:0] dac1_i,
-  output logic [DAC_W-1:0] dac1_q
+  output logic [DAC_W-1:0] dac1_q,
+  output logic [1:0]       out_clamped
 );
 
   localparam logic signed [RED_W-1:0] DAC_MAX = RED_W'(2 ** (DAC_W - 1) - 1);
@@ -42,6 +44,7 @@
     logic signed [RED_W-1:0] shifted;
     logic signed [RED_W-1:0] rounded;
     logic [DAC_W-1:0]        dac;
+    logic                    clamp;
 
     assign mask = (lane < 2) ? out0_mask : out1_mask;
     assign shift = (lane < 2) ? out0_shift : out1_shift;
@@ -73,6 +76,8 @@
     end
 
     // saturation into the DAC register
+    assign clamp = !bist_active && (rounded > DAC_MAX || rounded < DAC_MIN);
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         dac <= '0;
@@ -93,4 +98,7 @@
   assign dac1_i = g_lane[2].dac;
   assign dac1_q = g_lane[3].dac;
 
+  assign out_clamped[0] = g_lane[0].clamp || g_lane[1].clamp;
+  assign out_clamped[1] = g_lane[2].clamp || g_lane[3].clamp;
+
 endmodule
diff -ruN base/rtl/fts_regs.sv new/rtl/fts_regs.sv
--- base/rtl/fts_regs.sv	2026-12-26 19:03:32.007250333 +0000
+++ new/rtl/fts_regs.sv	2026-12-26 19:03:32.145322815 +0000
@@ -37,7 +37,8 @@
   output logic [7:0]        coef_addr,
   input  logic [63:0]       coef_capture [N_TILES],
   input  logic [3:0]        muted,
-  input  logic              bist_active
+  input  logic              bist_active,
+  input  logic [1:0]        out_clamped
 );
 
   localparam logic [63:0] ID_WORD = ID_VALUE + 64'(N_BINS);
@@ -60,6 +61,8 @@
   logic [3:0] path_alive [5];
   logic       xbar_refused;
   logic       xbar_ok;
+  logic       out0_saturated;
+  logic       out1_saturated;
 
   logic        coef_request;
   logic        coef_issue;
@@ -125,6 +128,8 @@
       register_value[12:8] = seq_step;
       register_value[16] = late_trigger;
       register_value[17] = xbar_refused;
+      register_value[18] = out0_saturated;
+      register_value[19] = out1_saturated;
       register_value[23:20] = muted;
       register_value[24] = bist_active;
     end else if (is_xbar) begin
@@ -187,6 +192,18 @@
     end
   end
 
+  // Saturation flags. A clamp in the cycle of a STATUS write still sets its
+  // flag, so that no event is lost.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out0_saturated <= 1'b0;
+      out1_saturated <= 1'b0;
+    end else begin
+      out0_saturated <= (out0_saturated && !late_clear) || out_clamped[0];
+      out1_saturated <= (out1_saturated && !late_clear) || out_clamped[1];
+    end
+  end
+
   // coefficient request
   always_ff @(posedge clk) begin
     if (mem_rst || coef_issue || coef_abort) begin
diff -ruN base/rtl/fts_top.sv new/rtl/fts_top.sv
--- base/rtl/fts_top.sv	2026-12-26 19:03:32.007524226 +0000
+++ new/rtl/fts_top.sv	2026-12-26 19:03:32.145527198 +0000
@@ -168,6 +168,7 @@
   logic [63:0] coef_capture [N_TILES];
   logic [3:0]  muted;
   logic        bist_active;
+  logic [1:0]  out_clamped;
 
   fts_regs #(
     .N_BINS(N_BINS)
@@ -202,7 +203,8 @@
     .coef_addr    (ring_coef_addr),
     .coef_capture (coef_capture),
     .muted        (muted),
-    .bist_active  (bist_active)
+    .bist_active  (bist_active),
+    .out_clamped  (out_clamped)
   );
 
   // sequencer and coefficient memory port
@@ -320,7 +322,8 @@
     .dac0_i     (dac0_i),
     .dac0_q     (dac0_q),
     .dac1_i     (dac1_i),
-    .dac1_q     (dac1_q)
+    .dac1_q     (dac1_q),
+    .out_clamped(out_clamped)
   );
 
   assign scan_out[5:4] = 2'b00;
