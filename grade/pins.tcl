# ---------------------------------------------------------------------------
# pins.tcl    Signal pins held at the places of release 1.4
# ---------------------------------------------------------------------------

# The chip routes to the pins of the 1.4 abstract, so every signal pin is
# drawn from it with its layer and rectangle and fixed there. Supply pins
# come from the grid script, as in 1.4.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Pins of the abstract
set abstract [open $::env(GRADE_PIN_LEF) r]
set pins [dict create]
set name ""
while { [gets $abstract line] >= 0 } {
  if { [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] } {
    set use SIGNAL
    set layer ""
  } elseif { $name ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use] } {
  } elseif { $name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
  } elseif { $name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] } {
    if { $use eq "SIGNAL" } {
      dict lappend pins $name [list $layer $x1 $y1 $x2 $y2]
    }
  } elseif { [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name } {
    set name ""
  }
}
close $abstract

# Placement
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  if { ![dict exists $pins $name] } {
    utl::error FLW 995 "Pin $name is not in $::env(GRADE_PIN_LEF)."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape [dict get $pins $name] {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      utl::error FLW 996 "Pin $name: no layer $layer_name."
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
    $bpin setPlacementStatus FIRM
  }
  incr placed
  dict unset pins $name
}
if { [dict size $pins] > 0 } {
  utl::error FLW 997 "Pins of the abstract missing from the design: [dict keys $pins]"
}
utl::info FLW 998 "Pins: $placed signal pins fixed at their places in the abstract."

# Skid registers beside the fixed sensor pins
source $::env(GRADE_FLOW)/sensor_registers.tcl
