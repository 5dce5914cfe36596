# ---------------------------------------------------------------------------
# scan_swap.tcl    Scan flops and clock-gate test enables
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_lgcp_1    sg13g2_slgcp_1
}

set scan_en [[$block findBTerm scan_en] getNet]

# Driver of a net seen through buffers and inverters, with the inversion count
proc berm_source { net } {
  set inversions 0
  while { 1 } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [lindex $bterms 0] $inversions]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master match kind] } {
      if { $kind eq "inv" } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      if { $net eq "NULL" } {
        return [list NULL $inversions]
      }
      continue
    }
    return [list $driver $inversions]
  }
}

# Swap every register and plain clock gate for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}
utl::info FLW 910 "Swapped $swapped cells for their scan twins."

# Gates that synthesis inferred may have their test enable tied off
set opened 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if { $net ne "NULL" } {
    lassign [berm_source $net] source inversions
    if { $source ne "NULL" && [$source getName] eq "scan_en" && $inversions % 2 == 0 } {
      continue
    }
    $sce disconnect
  }
  $sce connect $scan_en
  puts "Clock gate [$inst getName]: test enable tied to scan_en"
  incr opened
}
utl::info FLW 911 "Connected $opened clock-gate test enables to scan_en."

# Buffers and ties that drove the old test enables now drive nothing. The
# sweep would also take a register, clock gate or macro without loads, which
# before stitching can be a scan cell, so the sequential count is checked.
proc berm_sequential_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] } {
      incr count
    }
  }
  return $count
}
set sequential [berm_sequential_count]
eliminate_dead_logic
set lost [expr { $sequential - [berm_sequential_count] }]
if { $lost != 0 } {
  utl::error FLW 912 "The dead-logic sweep removed $lost registers, clock gates or macros."
}
global_connect
