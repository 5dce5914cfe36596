# ---------------------------------------------------------------------------
# cts_prepare.tcl    Root gate cluster and macro clock pins
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Root gate at the centre of the core
# ---------------------------------------------------------------------------

lassign [berm_core_box] core_lx core_ly core_ux core_uy
set centre_x [expr { ($core_lx + $core_ux) / 2.0 }]
set centre_y [expr { ($core_ly + $core_uy) / 2.0 }]

set root [$block findInst $::env(CLOCK_ROOT_GATE)]
if { $root eq "NULL" } {
  utl::error FLW 910 "Root clock gate $::env(CLOCK_ROOT_GATE) not found."
}
lassign [$root getLocation] root_x root_y

# The clock unit and the compute-side synchronizers of the register file
# keep their arrangement around the root gate. Cells that placement left far
# from it are pulled to the edge of the cluster.
set reach [expr { $::env(CLOCK_CLUSTER_REACH) * $dbu }]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp $::env(CLOCK_CLUSTER_CELLS) $name] } {
    continue
  }
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  lassign [$inst getLocation] x y
  set offset_x [expr { max(-$reach, min($reach, $x - $root_x)) }]
  set offset_y [expr { max(-$reach, min($reach, $y - $root_y)) }]
  $inst setLocation [expr { round($centre_x * $dbu + $offset_x) }] \
    [expr { round($centre_y * $dbu + $offset_y) }]
  incr moved
}
puts "Clock cluster: $moved cells moved to ([format %.1f $centre_x], [format %.1f $centre_y])"

detailed_placement

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------

# The tree would balance the macros against the registers. Their clock pins
# are taken off here and fed from an early branch once the tree is built.
set ::berm_macro_clocks {}
foreach {path master row side} $::berm_macros {
  set macro [berm_find_macro $path $master]
  set pin [$macro findITerm A_CLK]
  set net [$pin getNet]
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "NULL" } {
    utl::error FLW 911 "No gate drives the clock of [$macro getName]."
  }
  lappend ::berm_macro_clocks [$macro getName] [$gate getName] $row
  $pin disconnect
  puts "Macro clock: [$macro getName] off [$net getName], gate [$gate getName]"
}
