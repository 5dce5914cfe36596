# ---------------------------------------------------------------------------
# cts_repair.tcl    Early macro branches and repair after the tree
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]

# ---------------------------------------------------------------------------
# Early macro branches
# ---------------------------------------------------------------------------

# The tree builder puts several levels between the root gate and the unit
# gates to balance them against the always-on branch. Each macro is
# therefore clocked by its own copy of its unit gate, with the same enable
# and test enable, fed from the root gate output. A branch then runs up or
# down the spine and along the channel to a point in front of the clock
# pin, with a buffer every MACRO_CLOCK_STEP um.
proc berm_branch_points { from_x from_y to_x to_y step } {
  set points [list [list $from_x $from_y]]
  set vertical [expr { abs($to_y - $from_y) }]
  set horizontal [expr { abs($to_x - $from_x) }]
  set length [expr { $vertical + $horizontal }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  for { set i 1 } { $i <= $count } { incr i } {
    set along [expr { $length * $i / $count }]
    if { $along <= $vertical } {
      set y [expr { $from_y + ($to_y > $from_y ? $along : -$along) }]
      lappend points [list $from_x $y]
    } else {
      set x [expr { $from_x + ($to_x > $from_x ? 1 : -1) * ($along - $vertical) }]
      lappend points [list $x $to_y]
    }
  }
  return $points
}

proc berm_place { inst x y dbu } {
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Feed buffer on the root gate output
set root [$block findInst $::env(CLOCK_ROOT_GATE)]
lassign [berm_inst_box $root] root_x root_y
set feed [odb::dbInst_create $block $buffer macro_clock_feed_buffer]
set feed_net [odb::dbNet_create $block macro_clock_feed]
$feed_net setSigType CLOCK
[$feed findITerm A] connect [[$root findITerm GCLK] getNet]
[$feed findITerm X] connect $feed_net
berm_place $feed $root_x $root_y $dbu
set branch_cells [list [$feed getName]]

set clearance [expr { $::env(MACRO_HALO) + $::env(MACRO_PIN_CHANNEL) + 5.0 }]
foreach {macro_name gate_name row} $::berm_macro_clocks {
  set macro [$block findInst $macro_name]
  set gate [$block findInst $gate_name]
  set stem [string map {. _} [regsub {\.u_macro$} $macro_name ""]]

  # Copy of the unit gate
  set copy [odb::dbInst_create $block [$gate getMaster] "${stem}_clock_gate"]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if { $net eq "NULL" || ![$iterm isInputSignal] || $name eq "CLK" } {
      continue
    }
    [$copy findITerm $name] connect $net
  }
  [$copy findITerm CLK] connect $feed_net
  set input_net [odb::dbNet_create $block "${stem}_clock_gated"]
  $input_net setSigType CLOCK
  [$copy findITerm GCLK] connect $input_net
  berm_place $copy $root_x $root_y $dbu
  lappend branch_cells [$copy getName]

  # Stop in front of the pin edge, outside the halo
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set pin_x [berm_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set pin_y [berm_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  lassign [berm_inst_box $macro] macro_lx macro_ly macro_ux macro_uy
  if { abs($pin_y - $macro_ly) < abs($pin_y - $macro_uy) } {
    set end_y [expr { $macro_ly - $clearance }]
  } else {
    set end_y [expr { $macro_uy + $clearance }]
  }
  set points [berm_branch_points $root_x $root_y $pin_x $end_y $::env(MACRO_CLOCK_STEP)]

  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $buffer "${stem}_clock_buffer_$index"]
    set output_net [odb::dbNet_create $block "${stem}_clock_$index"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    berm_place $inst $x $y $dbu
    lappend branch_cells [$inst getName]
    set input_net $output_net
    incr index
  }
  [$macro findITerm A_CLK] connect $input_net
  puts "Macro clock: $macro_name through a copy of $gate_name and $index buffers"
}

global_connect
detailed_placement
set_dont_touch $branch_cells

# ---------------------------------------------------------------------------
# Timing repair on the built tree
# ---------------------------------------------------------------------------

# Port budgets follow the tree only once the SDC is read again with the
# tree marked as built. SDC_FILE is gone at this stage.
set ::clock_tree_built 1
read_sdc $::env(BERM_SDC)
estimate_parasitics -placement

report_clock_skew -setup -corner slow

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
