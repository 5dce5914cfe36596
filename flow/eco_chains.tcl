# ---------------------------------------------------------------------------
# eco_chains.tcl    Scan chains of the start database, by name
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Register or port behind a scan input, through buffers and inverter pairs
proc berm_scan_source { net { output_port 0 } } {
  set inversions 0
  while { 1 } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 && !$output_port } {
      set source "port [[lindex $bterms 0] getName]"
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|inv)} $master match kind] } {
      if { $kind eq "inv" } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      set output_port 0
      continue
    }
    if { [[$driver getMTerm] getName] ne "Q" } {
      return ""
    }
    set source "register [$inst getName]"
    break
  }
  if { $inversions % 2 != 0 } {
    return ""
  }
  return $source
}

set out [open $::env(ECO_CHAINS) w]

# Scan input of every register
set count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set source [berm_scan_source [[$inst findITerm SCD] getNet]]
  if { $source eq "" } {
    utl::error FLW 940 "No register or port found behind the scan input of [$inst getName]."
  }
  puts $out "[$inst getName]\t$source"
  incr count
}

# Last register of every chain
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set source [berm_scan_source [$bterm getNet] 1]
  if { ![string match "register *" $source] } {
    utl::error FLW 941 "No register found behind [$bterm getName]."
  }
  puts $out "[$bterm getName]\t$source"
}
# Clock gate of every register, through the tree's buffers
proc berm_clock_gate { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)} $master] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { [regexp {^sg13g2_s?lgcp} $master] } {
      return [$inst getName]
    }
    return ""
  }
}

foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set gate [berm_clock_gate [[$inst findITerm CLK] getNet]]
  if { $gate ne "" } {
    puts $out "[$inst getName]\tgate $gate"
  }
}
close $out
utl::info FLW 942 "Wrote the scan sources of $count registers."
