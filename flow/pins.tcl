# ---------------------------------------------------------------------------
# pins.tcl    Pin regions by interface
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set halo_x $::env(MACRO_HALO)
set halo_y $::env(MACRO_HALO)
lassign [berm_core_box] core_lx core_ly core_ux core_uy

foreach {path master row side} $::berm_macros {
  set box($path) [berm_inst_box [berm_find_macro $path $master]]
}

# Ports by name
proc berm_ports { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Channel edges, each kept clear of the macro halos
set main_west_low   [expr { [lindex $box(u_metrics/u_hist_x) 3] + $halo_y }]
set main_west_high  [expr { [lindex $box(u_fusion/u_coef) 1] - $halo_y }]
set main_east_low   [expr { [lindex $box(u_metrics/u_hist_y) 3] + $halo_y }]
set main_east_high  [expr { [lindex $box(u_ilc/u_page1) 1] - $halo_y }]
set grid_east_low   [expr { [lindex $box(u_ilc/u_page1) 3] + $halo_y }]
set grid_east_high  [expr { [lindex $box(u_ilc/u_page0) 1] - $halo_y }]
set spine_low       [expr { [lindex $box(u_grid/u_map0) 2] + $halo_x }]
set spine_high      [expr { [lindex $box(u_ilc/u_page0) 0] - $halo_x }]

# Regions
set_io_pin_constraint -region left:${main_west_low}-${main_west_high} \
  -pin_names [berm_ports {sns_*}]
set_io_pin_constraint -region right:${main_east_low}-${main_east_high} \
  -pin_names [berm_ports {srv_*}]
set_io_pin_constraint -region right:${grid_east_low}-${grid_east_high} \
  -pin_names [berm_ports {ff_*}]
set_io_pin_constraint -region bottom:${spine_low}-${spine_high} \
  -pin_names [berm_ports {ahb_* met_* clk_fab rst_fab_n}]
set_io_pin_constraint -region top:${spine_low}-${spine_high} \
  -pin_names [berm_ports {seq_* test_mode scan_en scan_in* scan_out* clk_comp rst_comp_n}]
