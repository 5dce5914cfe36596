# ---------------------------------------------------------------------------
# macros.tcl    SRAM instances and the rows they form
# ---------------------------------------------------------------------------

# Wrapper path, master and row of every macro; the macro itself is u_macro
set ::berm_macros {
  u_grid/u_map0     RM_IHPSG13_1P_512x64_c2_bm_bist north west
  u_ilc/u_page0     RM_IHPSG13_1P_512x64_c2_bm_bist north east
  u_grid/u_map1     RM_IHPSG13_1P_512x64_c2_bm_bist second west
  u_ilc/u_page1     RM_IHPSG13_1P_512x64_c2_bm_bist second east
  u_fusion/u_coef   RM_IHPSG13_1P_64x64_c2_bm_bist  coef west
  u_metrics/u_hist_x RM_IHPSG13_1P_512x64_c2_bm_bist south west
  u_metrics/u_hist_y RM_IHPSG13_1P_512x64_c2_bm_bist south east
}

# Flat netlists name a macro u_grid.u_map0.u_macro, hierarchical ones with '/'
proc berm_find_macro { path master } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set name [string map {\\ "" . /} [$inst getName]]
    if { $name eq "$path/u_macro" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master at $path/u_macro, found [llength $found]."
  }
  return [lindex $found 0]
}

proc berm_microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc berm_core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [berm_microns [$core xMin]] [berm_microns [$core yMin]] \
    [berm_microns [$core xMax]] [berm_microns [$core yMax]]]
}

proc berm_inst_box { inst } {
  set box [$inst getBBox]
  return [list [berm_microns [$box xMin]] [berm_microns [$box yMin]] \
    [berm_microns [$box xMax]] [berm_microns [$box yMax]]]
}

# Lower-left corners, orientations and channels of the macro rows
proc berm_macro_plan { } {
  lassign [berm_core_box] core_lx core_ly core_ux core_uy
  set db [ord::get_db]
  set big [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
  set small [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
  set width [berm_microns [$big getWidth]]
  set tall [berm_microns [$big getHeight]]
  set short [berm_microns [$small getHeight]]

  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [berm_microns [$site getHeight]]
  set site_width [berm_microns [$site getWidth]]

  set free [expr { $core_uy - $core_ly - 3 * $tall - $short }]
  set grid_channel [expr { $::env(GRID_CHANNEL_SHARE) * $free }]

  # Snap rows to the cell rows so the cut rows line up with the macro edges
  set north_y [expr { $core_ly + floor(($core_uy - $tall - $core_ly) / $row_height) * $row_height }]
  set second_y [expr { $core_ly + floor(($north_y - $grid_channel - $tall - $core_ly) / $row_height) * $row_height }]
  set coef_y [expr { $second_y - $short - $::env(MACRO_ABUT_SPACE) }]
  set south_y $core_ly
  set west_x $core_lx
  set east_x [expr { $core_lx + floor(($core_ux - $width - $core_lx) / $site_width) * $site_width }]

  # Pins sit on the lower edge in R0, so MX turns them to face north
  dict set plan north  y $north_y
  dict set plan north  orient R0
  dict set plan second y $second_y
  dict set plan second orient MX
  dict set plan coef   y $coef_y
  dict set plan coef   orient R0
  dict set plan south  y $south_y
  dict set plan south  orient MX
  dict set plan west   x $west_x
  dict set plan east   x $east_x
  return $plan
}
