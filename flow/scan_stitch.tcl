# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Root clock port of a register, through buffers, inverters and clock gates
proc berm_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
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
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Scan registers by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set root [berm_clock_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    utl::error FLW 920 "No clock port found for [$inst getName]."
  }
  dict lappend domains $root $inst
}

# Chains divided by register count, at least one per domain
set chain_total $::env(SCAN_CHAINS)
set register_total 0
dict for {root insts} $domains {
  incr register_total [llength $insts]
}
set chain_count [dict create]
set given 0
dict for {root insts} $domains {
  set share [expr { max(1, int(round(double($chain_total) * [llength $insts] / $register_total))) }]
  dict set chain_count $root $share
  incr given $share
}
while { $given != $chain_total } {
  set largest ""
  dict for {root insts} $domains {
    if { $largest eq "" || [llength $insts] > [llength [dict get $domains $largest]] } {
      set largest $root
    }
  }
  if { $given < $chain_total } {
    dict incr chain_count $largest
    incr given
  } else {
    dict incr chain_count $largest -1
    incr given -1
  }
}

# Order one domain into chains: slices of equal count from west to east,
# each walked in strips from north to south and back
proc berm_order_domain { insts chains strip } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $inst]
  }
  set points [lsort -real -index 0 $points]
  set total [llength $points]
  set result {}
  for { set c 0 } { $c < $chains } { incr c } {
    set first [expr { ($total * $c) / $chains }]
    set last [expr { ($total * ($c + 1)) / $chains - 1 }]
    set slice [lrange $points $first $last]
    set x0 [lindex $slice 0 0]
    set keyed {}
    foreach point $slice {
      set column [expr { int(([lindex $point 0] - $x0) / $strip) }]
      set y [lindex $point 1]
      if { $column % 2 == 1 } {
        set key [expr { $y }]
      } else {
        set key [expr { -$y }]
      }
      lappend keyed [list $column $key [lindex $point 2]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set chain {}
    foreach item $keyed {
      lappend chain [lindex $item 2]
    }
    lappend result $chain
  }
  return $result
}

# A chain never ends on a synchronizer's first stage
proc berm_fix_tail { chain pattern } {
  for { set i [expr { [llength $chain] - 1 }] } { $i > 0 } { incr i -1 } {
    if { ![string match "*$pattern*" [[lindex $chain end] getName]] } {
      break
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

proc berm_remove_dangling_tie { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

set chains {}
dict for {root insts} $domains {
  set ordered [berm_order_domain $insts [dict get $chain_count $root] $::env(SCAN_STRIP_WIDTH)]
  foreach chain $ordered {
    lappend chains [list $root [berm_fix_tail $chain $::env(SCAN_SYNC_STAGE)]]
  }
}

# Stitch
set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach item $chains {
  lassign $item root chain

  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] ne "NULL" } {
      $scd disconnect
    }
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
      $q connect $previous
    }
  }

  # The scan output's tie-off driver gives way to a buffer from the last register
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver "NULL"
  foreach iterm [$scan_out getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if { $old ne "NULL" } {
      berm_remove_dangling_tie $old
    }
  } else {
    if { $driver ne "NULL" } {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  puts [format "Scan chain %d: %-10s %5d registers, tail %s" $index $root [llength $chain] \
    [[lindex $chain end] getName]]
  incr index
}
global_connect

# Netlist that placement starts with, for the utilization check
write_verilog $::env(RESULTS_DIR)/3_1_place_scan.v
