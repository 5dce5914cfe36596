# ---------------------------------------------------------------------------
# picture_eco.tcl    ECO cells highlighted on the routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Every cell that the ECO added, in one highlight group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(PICTURE_CELLS) r]
set boxes {}
while { [gets $listing line] >= 0 } {
  set inst [$block findInst [lindex $line 0]]
  if { $inst eq "NULL" } {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  lappend boxes [$inst getBBox]
}
close $listing

# The whole die, then the middle nine tenths of the ECO's cells in each
# axis with a margin of 40 um, since a few hold buffers lie far out
set die [$block getDieArea]
save_image -area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -resolution 1.0 $::env(PICTURE_PNG)

set xs {}
set ys {}
foreach box $boxes {
  lappend xs [expr { [$box xMin] / double($dbu) }]
  lappend ys [expr { [$box yMin] / double($dbu) }]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr { int(0.05 * [llength $xs]) }]
set high [expr { int(0.95 * [llength $xs]) }]
save_image -area [list [expr { [lindex $xs $low] - 40 }] [expr { [lindex $ys $low] - 40 }] \
  [expr { [lindex $xs $high] + 40 }] [expr { [lindex $ys $high] + 40 }]] \
  -resolution 0.25 $::env(PICTURE_DETAIL_PNG)
exit
