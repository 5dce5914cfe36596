# ---------------------------------------------------------------------------
# spares.tcl    Spare cells placed ahead of global routing
# ---------------------------------------------------------------------------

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

set plan_def $::env(RESULTS_DIR)/4_2_spare_start.def
set plan_file $::env(RESULTS_DIR)/spare_plan.tsv
file delete -force $plan_def $plan_file
write_def $plan_def

set plan_lefs [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
if { [catch { exec python3 $::env(BERM_ROOT)/scripts/spares/plan.py --def $plan_def --lef {*}$plan_lefs \
                {*}$::env(GRADE_SPARE_PLAN_ARGS) --out $plan_file 2>@1 } plan_output] } {
  puts $plan_output
  utl::error FLW 961 "The spare plan could not be made from $plan_def."
}
puts $plan_output

# Columns: group kind instance master x_um y_um orient pin net
set cells {}
set ties {}
set plan [open $plan_file r]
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
  utl::error FLW 962 "The spare plan $plan_file lists no cell."
}

# The count of section 16.3, ties included, is held before any cell goes in
if { [llength $cells] < $::env(GRADE_SPARE_COUNT_MIN) || [llength $cells] > $::env(GRADE_SPARE_COUNT_MAX) } {
  utl::error FLW 934 "The spare plan lists [llength $cells] cells, outside\
    $::env(GRADE_SPARE_COUNT_MIN) to $::env(GRADE_SPARE_COUNT_MAX)."
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set spares {}
foreach cell $cells {
  lassign $cell name master x y orient
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 963 "Spare $name is already in the design."
  }
  set lib_master [$db findMaster $master]
  if { $lib_master eq "NULL" } {
    utl::error FLW 964 "Spare $name: no master $master."
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  # DEF orientations of the rows, as the database names them
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  lappend spares $inst
}

# Tie nets, one for each tie cell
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
    utl::error FLW 965 "Tie net $net_name: no cell $name."
  }
  set iterm [$inst findITerm [expr { $pin eq "L" ? "L_LO" : $pin }]]
  if { $iterm eq "NULL" } {
    utl::error FLW 966 "Tie net $net_name: cell $name has no pin $pin."
  }
  $iterm connect $net
}

# Every signal input of a spare is tied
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
  utl::error FLW 967 "$open_inputs spare inputs are not tied."
}
global_connect

# The repairs of global routing still follow, so the tie nets are held as
# well as the cells. A tie net left free could be buffered or split.
foreach inst $spares {
  $inst setDoNotTouch 1
}
dict for {net_name net} $nets {
  $net setDoNotTouch 1
}
set held [llength [lsearch -all -exact [lmap inst $spares { $inst isDoNotTouch }] 1]]
utl::info FLW 968 "Spares: [llength $spares] cells, [dict size $nets] tie nets, $held cells marked do-not-touch."

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

check_placement -verbose

set moved 0
dict for {name record} $start {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record } {
    incr moved
    puts "Start cell changed: $name"
  }
}
if { $moved > 0 } {
  utl::error FLW 969 "$moved start cells were moved, resized or removed."
}
utl::info FLW 959 "Spares placed legally, [dict size $start] start cells unchanged."
