# ---------------------------------------------------------------------------
# picture_metal.tcl    Cells and nets of the metal-only change
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Used spares and moved start cells in one group, the nets of the change in
# another
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set nets {}
set table [open $::env(PICTURE_CHANGE) r]
while { [gets $table line] >= 0 } {
  if { [string match {#*} $line] || [string match {instance*} $line] || $line eq "" } {
    continue
  }
  lassign [split $line \t] name pin net
  dict set cells $name 1
  if { [string match metal_* $net] || $net eq "u_regs.err_sat_seen" } {
    dict set nets $net 1
  }
}
close $table

set xs {}
set ys {}
foreach name [dict keys $cells] {
  # A DEF keeps the escapes of bus brackets in instance names
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $escaped]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend xs [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]
  lappend ys [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]
}
foreach name [dict keys $nets] {
  gui::highlight_net $name 1
}

set die [$block getDieArea]
save_image -area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -resolution 1.0 $::env(PICTURE_PNG)

# The change with 30 um around it
save_image -area [list [expr { [tcl::mathfunc::min {*}$xs] - 30 }] [expr { [tcl::mathfunc::min {*}$ys] - 30 }] \
  [expr { [tcl::mathfunc::max {*}$xs] + 30 }] [expr { [tcl::mathfunc::max {*}$ys] + 30 }]] \
  -resolution 0.12 $::env(PICTURE_DETAIL_PNG)
exit
