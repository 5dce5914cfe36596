# ---------------------------------------------------------------------------
# metal_rtl.patch    STATUS[3] ERR_SAT_SEEN and register map 0x03
# ---------------------------------------------------------------------------

--- a/rtl/berm_regs.sv
+++ b/rtl/berm_regs.sv
@@ -404,6 +404,28 @@
   end
 
   // -------------------------------------------------------------------------
+  // Saturated-error flag
+  // -------------------------------------------------------------------------
+
+  // STATUS[3] is set by each frame that CNT_ERR_SAT counts, also while that
+  // counter stands at 0xFFFF, and cleared by a write to STATUS with bit 3
+  // set. A set in the cycle of a clear leaves the bit set.
+  logic err_sat_seen;
+  logic err_sat_clear;
+
+  assign err_sat_clear = register_write & (register_index == 5'd10) & access_wdata[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_sat_seen <= 1'b0;
+    end else if (event_clip) begin
+      err_sat_seen <= 1'b1;
+    end else if (err_sat_clear) begin
+      err_sat_seen <= 1'b0;
+    end
+  end
+
+  // -------------------------------------------------------------------------
   // Read data
   // -------------------------------------------------------------------------
 
@@ -413,7 +435,7 @@
 
   always_comb begin
     case (register_index)
-      5'd0:    register_value = {16'hBE5C, 8'h02, 8'(LANES)};
+      5'd0:    register_value = {16'hBE5C, 8'h03, 8'(LANES)};
       5'd1:    register_value = {31'd0, cfg_learn_enable};
       5'd2:    register_value = {16'd0, cfg_idle_holdoff};
       5'd3:    register_value = {20'd0, cfg_window_log, 5'd0, cfg_bin_size_log};
@@ -423,7 +445,7 @@
       5'd7:    register_value = {27'd0, cfg_grid_shift};
       5'd8:    register_value = cfg_grid_origin_x;
       5'd9:    register_value = cfg_grid_origin_y;
-      5'd10:   register_value = {29'd0, status_root_enable, status_copy_busy,
+      5'd10:   register_value = {28'd0, err_sat_seen, status_root_enable, status_copy_busy,
                                  status_scan_active};
       5'd16:   register_value = {16'd0, counter[0]};
       5'd17:   register_value = {16'd0, counter[1]};
