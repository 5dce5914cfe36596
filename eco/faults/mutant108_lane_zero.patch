deliberate test bug: coef_zero of lane 2 is stuck at 0, so that lane loads
its product registers on every zero coefficient

--- a/build/eco/src/rtl/berm_fusion.sv
+++ b/build/eco/src/rtl/berm_fusion.sv
@@ -315,7 +315,8 @@
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     berm_fusion_lane #(
       .PASSES    (PASSES),
-      .PASS_BITS (PASS_BITS)
+      .PASS_BITS (PASS_BITS),
+      .ZERO_STUCK (lane == 2)
     ) u_lane (
       .clk       (clk),
       .coef_load (coef_load),
--- a/build/eco/src/rtl/berm_fusion_lane.sv
+++ b/build/eco/src/rtl/berm_fusion_lane.sv
@@ -4,7 +4,8 @@
 
 module berm_fusion_lane #(
   parameter int PASSES    = 3,
-  parameter int PASS_BITS = 2
+  parameter int PASS_BITS = 2,
+  parameter bit ZERO_STUCK = 1'b0
 ) (
   input  logic                 clk,
 
@@ -145,7 +146,7 @@
 
   // A zero coefficient holds the registers, except on word 0 where the
   // zero product must reach M3 to clear the accumulator
-  assign coef_zero      = coef == 16'd0;
+  assign coef_zero      = ~ZERO_STUCK & (coef == 16'd0);
   assign product_enable = m2_valid & (~coef_zero | m2_first);
 
   always_ff @(posedge clk) begin
