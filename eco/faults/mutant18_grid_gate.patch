deliberate test bug: scan_active is stuck at 0 in the enable of the grid unit
gate, so the grid clock stops inside a scan window while the grid is idle

--- a/build/eco/src/rtl/berm_sec.sv
+++ b/build/eco/src/rtl/berm_sec.sv
@@ -202,7 +202,7 @@
                           error_valid;
   assign enable_error   = error_busy | coord_done;
   assign enable_regs    = regs_busy | any_event | mem_ack_coef | mem_ack_map | mem_ack_page;
-  assign enable_grid    = scan_active | grid_busy | correction_request | correction_taken |
+  assign enable_grid    = 1'b0 | grid_busy | correction_request | correction_taken |
                           mem_request[1] | mem_request[2];
   assign enable_metrics = scan_active | metrics_busy | error_valid | scan_close;
   assign enable_ilc     = scan_active | ilc_busy | bin_frame | bin_end | bin_scan_end |
