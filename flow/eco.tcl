# ---------------------------------------------------------------------------
# eco.tcl    Functional ECO on the routed start database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_HOOKS)
source $::env(BERM_FLOW)/eco_settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start cells with place, master and status, and the pins of every net
proc berm_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_pins [$net getName] [berm_net_pins $net]
  }
}

# Successor of every register in its chain, from the start's scan sources
set successor [dict create]
set scan_source [dict create]
set start_gate [dict create]
set sources [open $::env(ECO_CHAINS) r]
while { [gets $sources line] >= 0 } {
  lassign [split $line \t] name source
  regexp {^(\S+) (.*)$} $source match kind from
  if { $kind eq "register" && ![string match {scan_out*} $name] } {
    dict set successor $from $name
    dict set scan_source $name $source
  } elseif { $kind eq "port" } {
    dict set scan_source $name $source
  } elseif { $kind eq "gate" } {
    dict set start_gate $name $from
  }
}
close $sources

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

remove_fillers
berm_take_netlist $::env(ECO_TARGET)

# A cell is new unless a start cell of its name stays with its master and place
proc berm_kept { inst } {
  set name [$inst getName]
  if { ![dict exists $::start $name] } {
    return 0
  }
  lassign [dict get $::start $name] master x y
  return [expr { $master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation] }]
}

set new_cells {}
set new_registers {}
set new_gates {}
foreach inst [$block getInsts] {
  if { [berm_kept $inst] } {
    continue
  }
  lappend new_cells $inst
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdfrbp* $master] } {
    lappend new_registers $inst
  } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
    lappend new_gates $inst
  }
}
set removed 0
dict for {name record} $start {
  if { ![string match sg13g2_fill* [lindex $record 0]] && [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
utl::info FLW 950 "Patched netlist: [llength $new_cells] cells added, $removed removed,\
  [llength $new_registers] registers and [llength $new_gates] clock gates among the new."

proc berm_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc berm_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc berm_center { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { round($x / [llength $insts]) }] [expr { round($y / [llength $insts]) }]]
}

# Clock port of a register, through buffers, inverters and clock gates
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

# ---------------------------------------------------------------------------
# Input ports
# ---------------------------------------------------------------------------

# New loads that the patched netlist put on an input port's net move behind
# the port's buffer, as every load of 1.1 sits
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set buffer "NULL"
  set moved {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [berm_kept $inst] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      set buffer $inst
    } elseif { ![berm_kept $inst] } {
      lappend moved $iterm
    }
  }
  if { $buffer eq "NULL" || [llength $moved] == 0 } {
    continue
  }
  set buffered [[berm_output $buffer] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
  puts "Port [$bterm getName]: [llength $moved] new loads behind [$buffer getName]"
}

# ---------------------------------------------------------------------------
# Clock tree of the new registers
# ---------------------------------------------------------------------------

# A new register without a gate of its own joins the leaf net of a start
# register of the same gated clock
foreach {name peer} $::eco_clock_peers {
  set inst [$block findInst $name]
  set peer_inst [$block findInst $peer]
  if { $inst eq "NULL" || $peer_inst eq "NULL" } {
    utl::error FLW 951 "Clock peers $name and $peer: a register is missing."
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$peer_inst findITerm CLK] getNet]
  puts "Clock of $name: leaf net [[[$peer_inst findITerm CLK] getNet] getName]"
}

# A new gate copies the tree of a start gate: its clock input on the same
# net, one driver after it and leaves of the same masters, each leaf taking
# the registers nearest to it
set index 0
foreach inst $new_gates {
  set peer_inst [$block findInst $::eco_gate_peer]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$peer_inst findITerm CLK] getNet]

  set peer_root [berm_loads [[$peer_inst findITerm GCLK] getNet]]
  if { [llength $peer_root] != 1 } {
    utl::error FLW 954 "Gate $::eco_gate_peer drives [llength $peer_root] cells, not one tree root."
  }
  set peer_root [lindex $peer_root 0]
  set peer_leaves [berm_loads [[berm_output $peer_root] getNet]]

  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set leaf_count [llength $peer_leaves]
  set per_leaf [expr { int(ceil(double([llength $sinks]) / $leaf_count)) }]

  set root [odb::dbInst_create $block [$peer_root getMaster] "clkbuf_0_eco_$index"]
  set root_net [odb::dbNet_create $block "clknet_0_eco_$index"]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $gated
  [berm_output $root] connect $root_net

  # Sinks ordered west to east, then split among the leaves
  set keyed {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set leaves {}
  for { set leaf 0 } { $leaf < $leaf_count } { incr leaf } {
    set group [lrange $keyed [expr { $leaf * $per_leaf }] [expr { ($leaf + 1) * $per_leaf - 1 }]]
    if { [llength $group] == 0 } {
      continue
    }
    set cell [odb::dbInst_create $block [[lindex $peer_leaves $leaf] getMaster] \
      "clkbuf_leaf_${leaf}_eco_$index"]
    set net [odb::dbNet_create $block "clknet_leaf_${leaf}_eco_$index"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $root_net
    [berm_output $cell] connect $net
    set group_insts {}
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
      lappend group_insts [$iterm getInst]
    }
    $cell setLocation {*}[berm_center $group_insts]
    $cell setPlacementStatus PLACED
    lappend leaves $cell
    lappend new_cells $cell
  }
  $root setLocation {*}[berm_center $leaves]
  $root setPlacementStatus PLACED
  lappend new_cells $root
  puts "Gate [$inst getName]: clock from [[[$inst findITerm CLK] getNet] getName],\
    [llength $leaves] leaves of $per_leaf registers at most"
  incr index
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $new_registers {
  set sce [$inst findITerm SCE]
  if { [$sce getNet] eq "NULL" } {
    $sce connect $scan_en
  }
}

# Chains of the start, walked from their scan inputs
set chain_of [dict create]
set chain_length [dict create]
set index 0
while { 1 } {
  set head [dict keys [dict filter $scan_source value "port scan_in\\\[$index\\\]"]]
  if { [llength $head] == 0 } {
    break
  }
  set name [lindex $head 0]
  set length 0
  while { 1 } {
    dict set chain_of $name $index
    incr length
    if { ![dict exists $successor $name] } {
      break
    }
    set name [dict get $successor $name]
  }
  dict set chain_length $index $length
  incr index
}
utl::info FLW 956 "Start chains: [dict values $chain_length]."

# Each new register joins the shortest chain of its clock, so the chains stay
# balanced, behind the nearest register of that chain that is not its tail.
# It takes over the scan net that fed that register's successor.
proc berm_register_root { name } {
  set inst [[ord::get_db_block] findInst $name]
  return [berm_clock_root [[$inst findITerm CLK] getNet]]
}
set chain_root [dict create]
dict for {name index} $chain_of {
  if { ![dict exists $chain_root $index] } {
    dict set chain_root $index [berm_register_root $name]
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set root [berm_clock_root [[$inst findITerm CLK] getNet]]
  set chain -1
  dict for {index length} $chain_length {
    if { [dict get $chain_root $index] eq $root && ($chain < 0 || $length < [dict get $chain_length $chain]) } {
      set chain $index
    }
  }
  if { $chain < 0 } {
    utl::error FLW 952 "No chain of clock $root found for [$inst getName]."
  }
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  dict for {name index} $chain_of {
    if { $index != $chain || ![dict exists $successor $name] } {
      continue
    }
    set candidate [$block findInst $name]
    lassign [$candidate getLocation] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  set next [$block findInst [dict get $successor [$best getName]]]
  set next_scd [$next findITerm SCD]
  set feed [$next_scd getNet]
  $next_scd disconnect
  set scd [$inst findITerm SCD]
  if { [$scd getNet] ne "NULL" } {
    $scd disconnect
  }
  $scd connect $feed
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net eq "NULL" } {
    set q_net [odb::dbNet_create $block "scan_net_eco_[$inst getId]"]
    [$inst findITerm Q] connect $q_net
  }
  $next_scd connect $q_net
  dict set successor [$best getName] [$inst getName]
  dict set successor [$inst getName] [$next getName]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  puts [format "Scan: %s in chain %d between %s and %s, %.0f um away" [$inst getName] $chain \
    [$best getName] [$next getName] [expr { double($best_distance) / $dbu }]]
}
utl::info FLW 957 "ECO chains: [dict values $chain_length]."

# ---------------------------------------------------------------------------
# Fan-out
# ---------------------------------------------------------------------------

# The new cones load start nets past the library's fan-out limit. Repair
# buffers those nets. Start cells and the nets that the ECO left as they were
# are held, so that it resizes no start cell and buffers no other net.
set held {}
foreach inst [$block getInsts] {
  if { [berm_kept $inst] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $start_pins $name]
       && [dict get $start_pins $name] eq [berm_net_pins $net] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { ![berm_kept $inst] && [lsearch -exact $new_cells $inst] < 0 } {
    lappend new_cells $inst
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Start cells are locked, so only new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [berm_kept $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [berm_net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 953 "[dict size $touched] nets are routed again."

global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/7_1_eco_route.odb

# ---------------------------------------------------------------------------
# Hold on the extracted wires
# ---------------------------------------------------------------------------

# As in the last round of the start, with the port budgets of the routed tree
set spef $::env(RESULTS_DIR)/7_2_eco_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(BERM_SDC)
read_spef $spef
report_worst_slack -min
report_worst_slack -max

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 955 "Hold repair: $added cells added, [dict size $touched] nets routed again."

global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_hold_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min
report_worst_slack -max
report_tns

# New cells by name, fill left out, for the pictures and the run record
set listing [open $::env(RESULTS_DIR)/7_eco_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_fill* $master] && ![berm_kept $inst] } {
    puts $listing "[$inst getName] $master"
  }
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
