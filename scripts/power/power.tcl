# ---------------------------------------------------------------------------
# power.tcl    Standard-cell power of one activity window
# ---------------------------------------------------------------------------

set out $::env(POWER_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}

if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "spef $::env(POWER_SPEF)"
} elseif {$::env(POWER_DEF) ne ""} {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set parasitics "none"
}

set stream [open $out/design.txt w]
puts $stream "instances  [llength [get_cells *]]"
puts $stream "parasitics $parasitics"
close $stream

# ---------------------------------------------------------------------------
# Clock paths of the flops
# ---------------------------------------------------------------------------

# Each flop clock pin is traced back through buffers and inverters. The
# cells passed on the way make up the clock tree, and the cell where the
# trace stops tells whether the flop sits behind a clock gate.
if {[info exists ::env(POWER_STRUCTURE)] && $::env(POWER_STRUCTURE) ne ""} {
    set gate_cells $::env(POWER_CLOCK_GATES)
    set flops [open $out/flops.tsv w]
    set tree  [dict create]

    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }

        set pin    $clock_pin
        set source "unconnected"
        set gated  0
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                break
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} {
                set port [get_ports -quiet -of_objects $net]
                set source [expr {$port eq "" ? "undriven" : "port [get_full_name $port]"}]
                break
            }
            set driver_cell [get_cells -of_objects $driver]
            set reference   [get_property $driver_cell ref_name]
            if {[lsearch -exact $gate_cells $reference] >= 0} {
                set source [get_full_name $driver_cell]
                set gated  1
                break
            }
            set library_cell [get_lib_cells -of_objects $driver_cell]
            if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
                set source [get_full_name $driver_cell]
                break
            }
            dict set tree [get_full_name $driver_cell] 1
            set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
        }
        puts $flops "[get_full_name $cell]\t[get_property $cell ref_name]\t$gated\t$source"
    }
    close $flops

    set stream [open $out/clock_tree.txt w]
    foreach name [dict keys $tree] {
        puts $stream $name
    }
    close $stream

    set stream [open $out/macros.txt w]
    foreach cell [get_cells *] {
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            puts $stream [get_full_name $cell]
        }
    }
    close $stream
}

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------

if {[info exists ::env(POWER_VCD)] && $::env(POWER_VCD) ne ""} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    report_activity_annotation > $out/annotation.txt
    report_activity_annotation -report_unannotated > $out/unannotated.txt
    report_power > $out/power.txt
    report_power -instances [get_cells *] -format json > $out/instances.json
}
