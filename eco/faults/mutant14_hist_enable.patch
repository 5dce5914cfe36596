deliberate test bug: the enable of u_hist_x is stuck at 1 at its A_MEN pin,
so the macro reads in every clocked cycle

--- a/build/eco/src/rtl/berm_metrics.sv
+++ b/build/eco/src/rtl/berm_metrics.sv
@@ -284,7 +284,7 @@
   assign hist_wdata_x   = {2'b00, bin_square_x, bin_sum_x};
   assign hist_wdata_y   = {2'b00, bin_square_y, bin_sum_y};
 
-  berm_sram_512x64 u_hist_x (
+  berm_sram_512x64 #(.ENABLE_STUCK (1'b1)) u_hist_x (
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (hist_enable),
--- a/build/eco/src/rtl/berm_sram_512x64.sv
+++ b/build/eco/src/rtl/berm_sram_512x64.sv
@@ -2,7 +2,9 @@
 // berm_sram_512x64.sv    Wrapper for the 512x64 single-port SRAM
 // ---------------------------------------------------------------------------
 
-module berm_sram_512x64 (
+module berm_sram_512x64 #(
+  parameter bit ENABLE_STUCK = 1'b0
+) (
   input  logic        clk,
   input  logic        scan_en,
   input  logic        enable,
@@ -18,7 +20,7 @@
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (mem_enable),
+    .A_MEN       (mem_enable | ENABLE_STUCK),
     .A_WEN       (write),
     .A_REN       (~write),
     .A_ADDR      (addr),
