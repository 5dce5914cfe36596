# ---------------------------------------------------------------------------
# macro_place.tcl    SRAM rows on the west and east sides
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set plan [berm_macro_plan]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Rows of macros
foreach {path master row side} $::berm_macros {
  set inst [berm_find_macro $path $master]
  set x [dict get $plan $side x]
  set y [dict get $plan $row y]
  set orient [dict get $plan $row orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Macro $path: ($x, $y) $orient"
}

# Halos
foreach {path master row side} $::berm_macros {
  set inst [berm_find_macro $path $master]
  set box [$inst getBBox]
  set dx [expr { round($halo_x * [$block getDbUnitsPerMicron]) }]
  set dy [expr { round($halo_y * [$block getDbUnitsPerMicron]) }]
  odb::dbBox_create $inst $dx $dy $dx $dy
}

# Soft blockages in front of the pin edges
set depth $::env(MACRO_PIN_CHANNEL)
foreach {path master row side} $::berm_macros {
  set inst [berm_find_macro $path $master]
  lassign [berm_inst_box $inst] lx ly ux uy
  if { [dict get $plan $row orient] eq "R0" } {
    set top [expr { $ly - $halo_y }]
    set bottom [expr { $top - $depth }]
  } else {
    set bottom [expr { $uy + $halo_y }]
    set top [expr { $bottom + $depth }]
  }
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($lx * $dbu) }] \
    [expr { round($bottom * $dbu) }] [expr { round($ux * $dbu) }] [expr { round($top * $dbu) }]]
  $blockage setSoft
}
