# ---------------------------------------------------------------------------
# synth.tcl    gatesyn script for berm_sec at the slow corner
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set out      $::env(SYNTH_DIR)
set reports  $out/reports

file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Same result at any thread count, pinned so that runs compare in time too
set_thread_count $::env(SYNTH_THREADS)

# The standard cells come first because they set the time unit
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# The platform library bars the kit's clock gate, which the RTL and clock
# gating both need
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Without the technology LEF the wire-load model of the library is used
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF) {*}$::env(SYNTH_MACRO_LEFS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_FILES)

# Logic is optimised across module borders, and each cell is then grouped
# into its module, so that names carry the unit for floorplan and reports
set_keep_hierarchy -all -across

# Registers keep their names, their polarity and their constant or equal
# twins, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# With the clocks of the SDC on the clock ports, every enable behind the RTL
# clock gates is counted as late or untimed (SEQ-011) and no register gate is
# inferred. The build therefore runs at one period for all clocks, shorter
# than clk_comp by its uncertainty, the late derate and a margin for layout,
# and the SDC is read afterwards for the reports.
#
# The weight on power lets one gate serve every register of an enable, with
# the tree behind it built in layout. Without it the gates stop at eight
# registers, the library's fan-out limit, and release 1.0 had 1,488 of them
# for 182 enables. Their clock pins hung on branches that run in every
# cycle of a unit, whose tree and gates took 63% of the scanning power.
synthesize -power $::env(SYNTH_POWER_WEIGHT) -period $::env(SYNTH_PERIOD) -stages $out/hints
write_hints $out/hints

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                   > $reports/results.rpt
report_cell_usage                > $reports/cell_usage.rpt
report_checks -path_count 20     > $reports/timing.rpt
report_checks -path_count 200 -format end > $reports/endpoints.rpt
report_wns                       > $reports/wns.rpt
report_tns                       > $reports/tns.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators > $reports/design_rules.rpt

# Flops and clock gates
set gate_cell $::env(SYNTH_CLOCK_GATE)
set flops     0
set gated     0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$clock_pin instance] is_macro]} continue
    incr flops
    set driver ""
    set pins [[$clock_pin net] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            set driver [get_property [$pin instance] ref_name]
        }
    }
    $pins finish
    if {$driver eq $gate_cell} {
        incr gated
    }
}

# Cells and area by unit
array set unit_cells {}
array set unit_area  {}
set total_cells 0
set total_area  0.0
set macro_area  0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit top
    regexp {^\\?(u_[a-z]+)[./]} $name -> unit
    set area [get_property $cell area]
    incr unit_cells($unit)
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
    incr total_cells
    set total_area [expr {$total_area + $area}]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
    }
}

# Inferred gates are named clockgate$N, the RTL ones keep their instance name
set gates    [get_cells -filter "ref_name == $gate_cell" *]
set inferred 0
foreach gate $gates {
    if {[string match {*clockgate$*} [get_full_name $gate]]} {
        incr inferred
    }
}

set report [open $reports/cells.rpt w]
puts $report [format "%-22s %12d" cells $total_cells]
puts $report [format "%-22s %12.1f" "area (um2)" $total_area]
puts $report [format "%-22s %12.1f" "macro area (um2)" $macro_area]
puts $report [format "%-22s %12d" flops $flops]
puts $report [format "%-22s %12d" "clock gates" [llength $gates]]
puts $report [format "%-22s %12d" "inferred gates" $inferred]
puts $report [format "%-22s %12d" "gated flops" $gated]
puts $report [format "%-22s %12.1f" "gated share (%)" [expr {$flops ? 100.0 * $gated / $flops : 0.0}]]
puts $report ""
puts $report [format "%-12s %10s %14s" unit cells "area (um2)"]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-12s %10d %14.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
close $report
