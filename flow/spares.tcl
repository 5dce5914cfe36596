# ---------------------------------------------------------------------------
# spares.tcl    Spare cells of release 1.3 on the routed 1.2 database
# ---------------------------------------------------------------------------

# Every start cell stays where it is. Fill is taken out, the spares and their
# ties go onto the free sites that the plan gives, fill goes back, and only
# the new tie nets are routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Columns: group kind instance master x_um y_um orient pin net
set cells {}
set ties {}
set plan [open $::env(SPARE_PLAN) r]
while { [gets $plan line] >= 0 } {
  if { [string match {#*} $line] || [string match {group*} $line] } {
    continue
  }
  lassign [split $line \t] group kind name master x y orient pin net
  if { $pin eq "" } {
    lappend cells [list $name $master $x $y $orient]
  } else {
    lappend ties [list $name $pin $net]
  }
}
close $plan
if { [llength $cells] == 0 } {
  utl::error FLW 970 "The spare plan $::env(SPARE_PLAN) lists no cell."
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

remove_fillers

set spares {}
foreach cell $cells {
  lassign $cell name master x y orient
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 971 "Spare $name is already in the start database."
  }
  set lib_master [$db findMaster $master]
  if { $lib_master eq "NULL" } {
    utl::error FLW 972 "Spare $name: no master $master."
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  # DEF orientations of the rows, as the database names them
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  lappend spares $inst
}

# Tie nets, one for each tie cell, with at most eight inputs on each
set nets [dict create]
foreach tie $ties {
  lassign $tie name pin net_name
  if { ![dict exists $nets $net_name] } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set nets $net_name $net
  }
  set net [dict get $nets $net_name]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 973 "Tie net $net_name: no cell $name."
  }
  set iterm [$inst findITerm [expr { $pin eq "L" ? "L_LO" : $pin }]]
  if { $iterm eq "NULL" } {
    utl::error FLW 974 "Tie net $net_name: cell $name has no pin $pin."
  }
  $iterm connect $net
}

# Every signal input of a spare is tied, and no output is connected
set open_inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      puts "Open input: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_inputs
    }
  }
}
if { $open_inputs > 0 } {
  utl::error FLW 975 "$open_inputs spare inputs are not tied."
}
global_connect
# No later step may remove or resize a spare or its tie
foreach inst $spares {
  $inst setDoNotTouch 1
}
utl::info FLW 976 "Spares: [llength $spares] cells, [dict size $nets] tie nets,\
  [llength [lsearch -all -inline -exact [lmap inst $spares { $inst isDoNotTouch }] 1]] marked do-not-touch."

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The plan's sites are free and on the rows, so no cell moves. The check
# lists any overlap, and the start cells are compared after fill.
check_placement -verbose
filler_placement $::env(FILL_CELLS)
check_placement -verbose

set moved 0
dict for {name record} $start {
  if { [string match sg13g2_fill* [lindex $record 0]] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record } {
    incr moved
    puts "Start cell changed: $name"
  }
}
if { $moved > 0 } {
  utl::error FLW 977 "$moved start cells were moved, resized or removed."
}

# ---------------------------------------------------------------------------
# Routing of the tie nets
# ---------------------------------------------------------------------------

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_spare_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# A tie net drives gates only, over a few microns, so no antenna repair is
# planned. Diodes would be cells outside the plan, so a violation stops the
# stage instead.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/7_spare_antennas.log]
utl::info FLW 978 "Antenna check after the tie nets: $violations violations."
if { $violations > 0 } {
  utl::error FLW 979 "$violations antenna violations after the tie nets."
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set listing [open $::env(RESULTS_DIR)/7_spare_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_fill* $master] && ![dict exists $start [$inst getName]] } {
    puts $listing "[$inst getName] $master"
  }
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
