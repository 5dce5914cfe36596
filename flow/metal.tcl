# ---------------------------------------------------------------------------
# metal.tcl    Metal-only change of release 1.4 on the routed 1.3 database
# ---------------------------------------------------------------------------

# No cell is added, removed, moved or resized, fill included. The spares
# that the change uses lose their do-not-touch mark and their tie nets, the
# pins of the change table move to their nets, and only the nets whose pins
# changed are routed again, on Metal2 to Metal5.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(METAL_HOOKS)
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

proc cell_record { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_record $inst]
}

# ---------------------------------------------------------------------------
# Change table
# ---------------------------------------------------------------------------

# Columns: instance pin net function
set changes {}
set table [open $::env(METAL_CHANGE) r]
while { [gets $table line] >= 0 } {
  if { [string match {#*} $line] || [string match {instance*} $line] || $line eq "" } {
    continue
  }
  lassign [split $line \t] name pin net_name
  lappend changes [list $name $pin $net_name]
}
close $table
if { [llength $changes] == 0 } {
  utl::error FLW 980 "The change table $::env(METAL_CHANGE) lists no connection."
}

# ---------------------------------------------------------------------------
# Spares taken into use
# ---------------------------------------------------------------------------

set marked_before 0
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && [$inst isDoNotTouch] } {
    incr marked_before
  }
}

set used [dict create]
foreach change $changes {
  set name [lindex $change 0]
  if { [string match spare_g* $name] } {
    dict set used $name 1
  }
}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 981 "Spare $name is not in the start database."
  }
  if { ![$inst isDoNotTouch] } {
    utl::error FLW 982 "Spare $name has no do-not-touch mark in the start database."
  }
  $inst setDoNotTouch 0
}
set marked 0
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && [$inst isDoNotTouch] } {
    incr marked
  }
}
utl::info FLW 983 "Spares used: [dict size $used]; spares still marked do-not-touch: $marked."
if { $marked != $marked_before - [dict size $used] } {
  utl::error FLW 993 "$marked spares still marked, $marked_before before less [dict size $used] used expected."
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
set created 0
foreach change $changes {
  lassign $change name pin net_name
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 984 "Change table: no cell $name."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 985 "Change table: cell $name has no pin $pin."
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    if { ![string match metal_* $net_name] && $net_name ne "u_regs.err_sat_seen" } {
      utl::error FLW 986 "Change table: $name/$pin names the start net $net_name, which is not in the database."
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Every used spare keeps its supply, and no tie net is left without its tie
global_connect
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      utl::error FLW 987 "Spare $name has the open input [[$iterm getMTerm] getName]."
    }
  }
}

# The wires of every net whose pins changed go, and those nets alone are
# routed again
set rerouted 0
dict for {net_name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 988 "Connections: [llength $changes] pins on [dict size $touched] nets, $created new nets."

global_route -end_incremental
repair_antennas -jumper_only
berm_metal_route $::env(REPORTS_DIR)/7_metal_drc.rpt

# Jumpers and bridges are the only antenna repairs that add no cell, so any
# violation left stops the stage
set violations [check_antennas -report_file $::env(REPORTS_DIR)/7_metal_antennas.log]
utl::info FLW 989 "Antenna check after the change: $violations violations."
if { $violations > 0 } {
  utl::error FLW 990 "$violations antenna violations after the change."
}

# ---------------------------------------------------------------------------
# Cells of the start
# ---------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    incr changed
    puts "Cell added: $name [[$inst getMaster] getName]"
  } elseif { [cell_record $inst] ne [dict get $start $name] } {
    incr changed
    puts "Cell changed: $name [dict get $start $name] -> [cell_record $inst]"
  }
}
if { [llength [$block getInsts]] != [dict size $start] } {
  incr changed
  puts "Cell count: [dict size $start] at the start, [llength [$block getInsts]] now"
}
if { $changed > 0 } {
  utl::error FLW 991 "$changed cells were added, removed, moved or resized."
}
utl::info FLW 992 "Cells: [dict size $start] at the start, none added, removed, moved or resized."

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set listing [open $::env(RESULTS_DIR)/7_metal_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $listing $net_name
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
