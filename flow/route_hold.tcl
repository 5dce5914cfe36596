# ---------------------------------------------------------------------------
# route_hold.tcl    Hold repair on the extracted routed block
# ---------------------------------------------------------------------------

# Estimated parasitics put the long port wires up to 0.12 ns slower than
# extraction, so hold repair before routing left port paths 0.09 ns short of
# its margin at sign-off. This last round times the routed wires.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics and the port budgets of the routed tree
# ---------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# The stage's SDC carries the reference registers that the tree had at
# CTS. Read again, the port budgets follow the routed tree, and the SPEF is
# read once more because the SDC sets the port loads.
set ::clock_tree_built 1
read_sdc $::env(BERM_SDC)
read_spef $spef

report_worst_slack -min
report_worst_slack -max

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# Only the new and resized cells are legalized
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Wires of the touched nets
# ---------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    incr added
  }
}
puts "Hold repair: $added cells added, [dict size $touched] nets routed again"

global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min
report_worst_slack -max
