# ---------------------------------------------------------------------------
# picture_spares.tcl    Spare cells highlighted on the routed layout
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Spares in one highlight group, ties in another
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detail {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_g* $name] } {
    continue
  }
  gui::highlight_inst $name [expr { [string match *_tie_* $name] ? 1 : 0 }]
  if { [string match $::env(PICTURE_GROUP)* $name] } {
    lappend detail [$inst getBBox]
  }
}

set die [$block getDieArea]
save_image -area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -resolution 1.0 $::env(PICTURE_PNG)

# One group with its tie nets, 12 um around its cells
set xs {}
set ys {}
foreach box $detail {
  lappend xs [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]
  lappend ys [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -area [list [expr { [tcl::mathfunc::min {*}$xs] - 12 }] [expr { [tcl::mathfunc::min {*}$ys] - 12 }] \
  [expr { [tcl::mathfunc::max {*}$xs] + 12 }] [expr { [tcl::mathfunc::max {*}$ys] + 12 }]] \
  -resolution 0.02 $::env(PICTURE_DETAIL_PNG)
exit
