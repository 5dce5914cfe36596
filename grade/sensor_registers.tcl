# ---------------------------------------------------------------------------
# sensor_registers.tcl    Skid registers beside the sensor pins
# ---------------------------------------------------------------------------

# The sensor data and tag inputs toggle in every run, idle included, and in
# 1.4 each drove its four skid registers over 400 um or more of wire. Here
# the registers on every sensor input are placed in the rows nearest the
# pins from the west edge of the core and held FIRM through global and
# detailed placement, like the macro read registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Loads of each sensor input, through its port buffer
set loads {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match sns_data* $name] && ![string match sns_tag* $name] } {
    continue
  }
  set pin_y 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match sg13g2_buf_* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [$master isSequential] } {
        lappend loads [list $pin_y $inst]
      }
    }
  }
}
if { [llength $loads] == 0 } {
  utl::error FLW 931 "No register loads on the sensor inputs."
}

# Rows that start at the west edge of the core, nearest the pins first
set rows {}
foreach cell_row [$block getRows] {
  if { [[$cell_row getBBox] xMin] <= [$core xMin] } {
    lappend rows $cell_row
    set next([$cell_row getName]) [[$cell_row getBBox] xMin]
  }
}

set held 0
foreach entry [lsort -integer -index 0 $loads] {
  lassign $entry pin_y inst
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach cell_row $rows {
    set box [$cell_row getBBox]
    set x $next([$cell_row getName])
    if { $x + $width > [$box xMax] } {
      continue
    }
    set cost [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) + ($x - [$box xMin]) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $cell_row $x]
    }
  }
  if { $best eq "" } {
    utl::error FLW 932 "No room for [$inst getName] beside the sensor pins."
  }
  lassign $best cost cell_row x
  $inst setOrient [$cell_row getOrient]
  $inst setLocation $x [[$cell_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set next([$cell_row getName]) [expr { $x + $width }]
  incr held
}
utl::info FLW 933 "Sensor registers: $held cells held beside the sensor pins."
