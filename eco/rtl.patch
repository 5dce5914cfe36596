# ---------------------------------------------------------------------------
# rtl.patch    Saturated-error counter and register map 0x02
# ---------------------------------------------------------------------------

--- a/rtl/berm_ahb_slave.sv
+++ b/rtl/berm_ahb_slave.sv
@@ -112,7 +112,7 @@
   always_comb begin
     register_mapped = (ahb_haddr[11:7] == 5'd0) &
                       ((register_index <= 5'd10) |
-                       ((register_index >= 5'd16) & (register_index <= 5'd22)));
+                       ((register_index >= 5'd16) & (register_index <= 5'd23)));
     case (ahb_haddr[15:12])
       4'h0:    address_mapped = register_mapped;
       4'h1:    address_mapped = ahb_haddr[11:9] == 3'd0;
--- a/rtl/berm_error.sv
+++ b/rtl/berm_error.sv
@@ -21,6 +21,7 @@
   output logic [17:0]  error_x,
   output logic [17:0]  error_y,
   output logic [17:0]  error_rz,
+  output logic         error_clipped,
 
   output logic         busy
 );
@@ -39,6 +40,25 @@
     return fits ? difference[17:0] : {difference[33], {17{~difference[33]}}};
   endfunction
 
+  // The same difference as above, true where it does not fit 18 bits
+  function automatic logic form_clip(
+    input logic [31:0] wafer,
+    input logic [31:1] reticle
+  );
+    logic [33:0] difference;
+
+    difference = {{2{wafer[31]}}, wafer} + ~{{4{reticle[31]}}, reticle[31:2]} + {33'd0, ~reticle[1]};
+    return ~((&difference[33:17]) | ~(|difference[33:17]));
+  endfunction
+
+  logic clip_x;
+  logic clip_y;
+  logic clip_rz;
+
+  assign clip_x  = form_clip(coord_pair[31:0], coord_pair[127:97]);
+  assign clip_y  = form_clip(coord_pair[63:32], coord_pair[159:129]);
+  assign clip_rz = form_clip(coord_pair[95:64], coord_pair[191:161]);
+
   // -------------------------------------------------------------------------
   // Error registers
   // -------------------------------------------------------------------------
@@ -62,10 +82,13 @@
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      error_valid <= 1'b0;
-    else
-      error_valid <= coord_done;
+    if (!rst_n) begin
+      error_valid   <= 1'b0;
+      error_clipped <= 1'b0;
+    end else begin
+      error_valid   <= coord_done;
+      error_clipped <= coord_done & (clip_x | clip_y | clip_rz);
+    end
   end
 
   // The only work is the cycle that drives error_valid
--- a/rtl/berm_regs.sv
+++ b/rtl/berm_regs.sv
@@ -53,6 +53,7 @@
   input  logic        event_end_ignored,
   input  logic        event_bin_drop,
   input  logic        event_overrun,
+  input  logic        event_clip,
   input  logic        event_swap,
   input  logic        status_scan_active,
   input  logic        status_copy_busy,
@@ -62,7 +63,7 @@
   output logic        busy
 );
 
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 8;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -380,8 +381,8 @@
   logic [COUNTERS-1:0] counter_event;
   logic [15:0]         counter [COUNTERS];
 
-  assign counter_event = {event_overrun, event_bin_drop, event_end_ignored, event_span,
-                          event_drop, event_abort, event_frame};
+  assign counter_event = {event_clip, event_overrun, event_bin_drop, event_end_ignored,
+                          event_span, event_drop, event_abort, event_frame};
 
   // A clearing write in the cycle of an event leaves the count at 1
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
@@ -412,7 +413,7 @@
 
   always_comb begin
     case (register_index)
-      5'd0:    register_value = {16'hBE5C, 8'h01, 8'(LANES)};
+      5'd0:    register_value = {16'hBE5C, 8'h02, 8'(LANES)};
       5'd1:    register_value = {31'd0, cfg_learn_enable};
       5'd2:    register_value = {16'd0, cfg_idle_holdoff};
       5'd3:    register_value = {20'd0, cfg_window_log, 5'd0, cfg_bin_size_log};
@@ -431,6 +432,7 @@
       5'd20:   register_value = {16'd0, counter[4]};
       5'd21:   register_value = {16'd0, counter[5]};
       5'd22:   register_value = {16'd0, counter[6]};
+      5'd23:   register_value = {16'd0, counter[7]};
       default: register_value = 32'd0;
     endcase
   end
--- a/rtl/berm_sec.sv
+++ b/rtl/berm_sec.sv
@@ -165,6 +165,7 @@
   logic        event_bin_drop;
   logic        event_overrun;
   logic        event_swap;
+  logic        event_clip;
   logic        ilc_copy_busy;
 
   // Wake and busy terms, each from a register
@@ -196,7 +197,8 @@
   logic any_event;
 
   assign any_event      = event_frame | event_abort | event_drop | event_span |
-                          event_end_ignored | event_bin_drop | event_overrun | event_swap;
+                          event_end_ignored | event_bin_drop | event_overrun | event_swap |
+                          event_clip;
   assign enable_ingress = ingress_wake | ingress_busy | bank_done | stale_abort;
   assign enable_fusion  = fusion_busy | (|bank_written) | bank_abort | mem_request[0] |
                           error_valid;
@@ -342,6 +344,7 @@
     .error_x       (error_x),
     .error_y       (error_y),
     .error_rz      (error_rz),
+    .error_clipped (event_clip),
     .busy          (error_busy)
   );
 
@@ -482,6 +485,7 @@
     .event_bin_drop     (event_bin_drop),
     .event_overrun      (event_overrun),
     .event_swap         (event_swap),
+    .event_clip         (event_clip),
     .status_scan_active (scan_active),
     .status_copy_busy   (ilc_copy_busy),
     .status_root_enable (root_enable),
