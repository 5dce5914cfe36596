# ---------------------------------------------------------------------------
# place_repair.tcl    Setup repair, timing report and placed views
# ---------------------------------------------------------------------------

# Release the read registers
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK" } {
    $inst setPlacementStatus PLACED
  }
}

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Slack of the compute clock
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set failing [find_timing_paths -path_delay max -path_group clk_comp -corner slow \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set tns 0.0
foreach path $failing {
  set tns [expr { $tns + [get_property $path slack] }]
}
set worst [find_timing_paths -path_delay max -path_group clk_comp -corner slow \
  -group_path_count 1 -endpoint_path_count 1]
set wns [get_property [lindex $worst 0] slack]
puts $report [format "%-28s %10.3f ns" "clk_comp WNS (slow)" $wns]
puts $report [format "%-28s %10.3f ns" "clk_comp TNS (slow)" $tns]
puts $report [format "%-28s %10d" "clk_comp failing endpoints" [llength $failing]]
puts $report ""

# Worst paths by unit
set paths [find_timing_paths -path_delay max -path_group clk_comp -corner slow \
  -group_path_count 60 -endpoint_path_count 1]
puts $report [format "%-8s  %-10s  %-56s  %s" slack unit startpoint endpoint]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [string map {\\ ""} $end] "./"] 0]
  puts $report [format "%8.3f  %-10s  %-56s  %s" [get_property $path slack] $unit $start $end]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/3_place_paths.rpt
report_tns
report_wns
report_worst_slack -max

# Placed views for the equivalence check and the early sign-off
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
