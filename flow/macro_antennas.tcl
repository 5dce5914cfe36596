# ---------------------------------------------------------------------------
# macro_antennas.tcl    Diodes at the SRAM boundaries
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster $::env(MACRO_DIODE_CELL)]
set clearance [expr { $::env(MACRO_HALO) + 1.0 }]

# The macros' abstracts carry no antenna values, so the router cannot see
# the gates behind their inputs or the diffusion behind their outputs. A
# diode is placed in front of each input pin and beside each cell input that
# a macro output drives.
proc berm_add_diode { block diode net x y name } {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach {path master row side} $::berm_macros {
  set macro [berm_find_macro $path $master]
  lassign [berm_inst_box $macro] macro_lx macro_ly macro_ux macro_uy
  set stem [string map {/ _} $path]

  # Macro inputs
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [berm_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { abs($pin_y - $macro_ly) < abs($pin_y - $macro_uy) } {
      set y [expr { round(($macro_ly - $clearance - 3.78) * $dbu) }]
    } else {
      set y [expr { round(($macro_uy + $clearance) * $dbu) }]
    }
    berm_add_diode $block $diode $net $pin_x $y "${stem}_input_diode_$count"
    incr count
  }

  # Cells behind the macro outputs
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getInst] eq $macro || ![$load isInputSignal] } {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      berm_add_diode $block $diode $net $x $y "${stem}_output_diode_$count"
      incr count
    }
  }
}
puts "Macro diodes: $count placed"

global_connect
detailed_placement
check_placement -verbose
