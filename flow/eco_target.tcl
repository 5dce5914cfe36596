# ---------------------------------------------------------------------------
# eco_target.tcl    Patched netlist with the start's test and clock structure
# ---------------------------------------------------------------------------

source $::env(BERM_FLOW)/macros.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins and test enables, as after the floorplan
source $::env(BERM_FLOW)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Scan chains of the start
# ---------------------------------------------------------------------------

# A register of the start takes the scan input it had there, and every chain
# ends where it ended, so that only the functional change differs
set sources [open $::env(ECO_CHAINS) r]
set taken 0
set start_gate [dict create]
set start_register [dict create]
while { [gets $sources line] >= 0 } {
  lassign [split $line \t] name source
  regexp {^(\S+) (.*)$} $source match kind from
  if { $kind eq "gate" } {
    dict set start_gate $name $from
    continue
  }
  dict set start_register $name 1
  if { [string match {scan_out*} $name] } {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set register [$block findInst $from]
    if { $register eq "NULL" } {
      utl::error FLW 943 "Chain end $from of $name is not in the patched netlist."
    }
    $bterm disconnect
    $bterm connect [[$register findITerm Q] getNet]
    if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 944 "Register $name of the start is not in the patched netlist."
  }
  if { $kind eq "port" } {
    set bterm [$block findBTerm $from]
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $from]
      $bterm connect $net
    }
  } else {
    set register [$block findInst $from]
    if { $register eq "NULL" } {
      utl::error FLW 945 "Register $from of the start is not in the patched netlist."
    }
    set net [[$register findITerm Q] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_net_[$register getId]"]
      [$register findITerm Q] connect $net
    }
  }
  set scd [$inst findITerm SCD]
  if { [$scd getNet] ne "NULL" } {
    $scd disconnect
  }
  $scd connect $net
  incr taken
}
close $sources
utl::info FLW 946 "Took the scan inputs of $taken registers from the start."

# New registers keep an open scan input until the ECO splices them
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] &&
       [[$inst findITerm SCD] getNet] eq "NULL" } {
    puts "New register [$inst getName]"
  }
}

# ---------------------------------------------------------------------------
# Clock gate names
# ---------------------------------------------------------------------------

# Synthesis numbers its gates anew, so a new gate can take the name of a
# start gate and the layout would then move that gate's registers. Each gate
# takes the name of the start gate of its registers, and a new gate a name
# of its own in the same pattern, which the clock power report reads.
set renames [dict create]
set new_gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] } {
    continue
  }
  set names {}
  set new_registers 0
  set start_registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_sdfrbp* [[$register getMaster] getName]] } {
      continue
    }
    if { ![dict exists $start_register [$register getName]] } {
      incr new_registers
    }
    if { [dict exists $start_register [$register getName]] } {
      incr start_registers
    }
    if { [dict exists $start_gate [$register getName]] } {
      set name [dict get $start_gate [$register getName]]
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  if { [llength $names] > 1 } {
    utl::error FLW 947 "Gate [$inst getName] clocks registers of the start gates $names."
  }
  if { [llength $names] == 0 } {
    if { $new_registers > 0 && $start_registers == 0 } {
      lappend new_gates $inst
    }
  } elseif { [lindex $names 0] ne [$inst getName] } {
    dict set renames $inst [lindex $names 0]
  }
}
set index 0
foreach inst $new_gates {
  set stem [regsub {\.[^.]*$} [$inst getName] ""]
  set name "$stem.clockgate\$_eco$index"
  puts "New gate $name"
  $inst rename $name
  incr index
}

dict for {inst name} $renames {
  $inst rename "eco_rename_[$inst getId]"
}
dict for {inst name} $renames {
  puts "Gate $name kept for its registers"
  if { ![$inst rename $name] } {
    utl::error FLW 948 "Gate $name could not take its start name."
  }
}

# Gates of synthesis are numbered anew too. A new gate that took the name of
# a start cell would read as that cell moved, so every numbered gate of the
# patched netlist gets a name that the start cannot hold.
set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\._([0-9]+)_$} [$inst getName] match stem number] } {
    $inst rename "$stem.eco_${number}_"
    incr renamed
  }
}
utl::info FLW 949 "Renamed $renamed numbered gates."

# ---------------------------------------------------------------------------
# Macro clocks
# ---------------------------------------------------------------------------

# Each macro is clocked by a copy of its unit gate fed from the root gate, as
# the tree stage builds it
set root_net [[[$block findInst $::env(CLOCK_ROOT_GATE)] findITerm GCLK] getNet]
foreach {path master row side} $::berm_macros {
  set macro [berm_find_macro $path $master]
  set pin [$macro findITerm A_CLK]
  set gate "NULL"
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  set stem [string map {. _} [regsub {\.u_macro$} [$macro getName] ""]]
  set copy [odb::dbInst_create $block [$gate getMaster] "${stem}_clock_gate"]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if { $net eq "NULL" || ![$iterm isInputSignal] || $name eq "CLK" } {
      continue
    }
    [$copy findITerm $name] connect $net
  }
  [$copy findITerm CLK] connect $root_net
  set gated [odb::dbNet_create $block "${stem}_clock_gated"]
  [$copy findITerm GCLK] connect $gated
  $pin disconnect
  $pin connect $gated
}

write_verilog $::env(ECO_TARGET)
