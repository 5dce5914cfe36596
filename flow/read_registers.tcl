# ---------------------------------------------------------------------------
# read_registers.tcl    Macro read registers at the pin edges
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(MACRO_HALO) + $::env(MACRO_PIN_CHANNEL) }]
set depth $::env(READ_REGISTER_ROWS)

# The loads on every A_DOUT net are placed in the first rows past the pin
# channel, each as close to its own pin as the rows allow, and held FIRM
# through global and detailed placement. The placer would otherwise pull
# them towards their fanout and leave the macro output driving the wire.
set held 0
foreach {path master row side} $::berm_macros {
  set macro [berm_find_macro $path $master]
  lassign [berm_inst_box $macro] macro_lx macro_ly macro_ux macro_uy

  # Loads by pin position
  set loads {}
  set pin_y $macro_ly
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [berm_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { $inst eq $macro || ![$load isInputSignal] } {
        continue
      }
      lappend loads [list $pin_x $inst]
    }
  }

  # Rows in front of the pin edge, nearest first
  set south [expr { abs($pin_y - $macro_ly) < abs($pin_y - $macro_uy) }]
  if { $south } {
    set limit [expr { round(($macro_ly - $reach) * $dbu) }]
  } else {
    set limit [expr { round(($macro_uy + $reach) * $dbu) }]
  }
  set candidates {}
  foreach cell_row [$block getRows] {
    set box [$cell_row getBBox]
    if { [$box xMax] <= round($macro_lx * $dbu) || [$box xMin] >= round($macro_ux * $dbu) } {
      continue
    }
    if { $south && [$box yMax] <= $limit } {
      lappend candidates [list [expr { $limit - [$box yMax] }] $cell_row]
    } elseif { !$south && [$box yMin] >= $limit } {
      lappend candidates [list [expr { [$box yMin] - $limit }] $cell_row]
    }
  }
  set rows {}
  foreach entry [lrange [lsort -integer -index 0 $candidates] 0 [expr { $depth - 1 }]] {
    lappend rows [lindex $entry 1]
  }
  if { [llength $rows] < $depth } {
    utl::error FLW 920 "Only [llength $rows] rows in front of the pins of $path."
  }

  # Fill the rows from west to east, taking the first row with room near the pin
  foreach cell_row $rows {
    set next([$cell_row getName]) [[$cell_row getBBox] xMin]
  }
  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach cell_row $rows {
      set box [$cell_row getBBox]
      set site [[$cell_row getSite] getWidth]
      set x [expr { $pin_x - $width / 2 }]
      set x [expr { [$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site }]
      set x [expr { max($x, $next([$cell_row getName])) }]
      if { $x + $width > [$box xMax] } {
        continue
      }
      set shift [expr { abs($x + $width / 2 - $pin_x) }]
      if { $best eq "" || $shift < [lindex $best 0] - $width } {
        set best [list $shift $cell_row $x]
      }
    }
    if { $best eq "" } {
      utl::error FLW 921 "No room for [$inst getName] in front of $path."
    }
    lassign $best shift cell_row x
    $inst setOrient [$cell_row getOrient]
    $inst setLocation $x [[$cell_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set next([$cell_row getName]) [expr { $x + $width }]
    incr held
  }
  puts "Read registers: [llength $loads] loads of $path in front of its pins"
}
puts "Read registers: $held cells held at the pin edges"
