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
# Structure: clock paths, cells, pins and ports
# ---------------------------------------------------------------------------

# Walks a clock pin back through buffers and inverters, adds the cells passed
# to the clock tree, and returns whether the walk ends on a clock gate and the
# cell or port where it ends
proc trace_clock {pin gate_cells} {
    global tree
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            return [list 0 "unconnected"]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            return [list 0 [expr {$port eq "" ? "undriven" : "port [get_full_name $port]"}]]
        }
        set driver_cell [get_cells -of_objects $driver]
        if {[lsearch -exact $gate_cells [get_property $driver_cell ref_name]] >= 0} {
            return [list 1 [get_full_name $driver_cell]]
        }
        set library_cell [get_lib_cells -of_objects $driver_cell]
        if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
            return [list 0 [get_full_name $driver_cell]]
        }
        dict set tree [get_full_name $driver_cell] 1
        set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
    }
    return [list 0 "deeper than 64 cells"]
}

if {[info exists ::env(POWER_STRUCTURE)] && $::env(POWER_STRUCTURE) ne ""} {
    set gate_cells $::env(POWER_CLOCK_GATES)
    set tree [dict create]

    # Flops, and whether a clock gate feeds them
    set flops [open $out/flops.tsv w]
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        set result [trace_clock $clock_pin $gate_cells]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        puts $flops "[get_full_name $cell]\t[get_property $cell ref_name]\t[lindex $result 0]\t[lindex $result 1]"
    }
    close $flops

    # Clock tree above the gates and into latches
    foreach clock_pin [all_registers -level_sensitive -clock_pins] {
        trace_clock $clock_pin $gate_cells
    }
    foreach cell [get_cells *] {
        if {[lsearch -exact $gate_cells [get_property $cell ref_name]] >= 0} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    trace_clock $pin $gate_cells
                }
            }
        }
    }

    set stream [open $out/clock_tree.txt w]
    foreach name [dict keys $tree] {
        puts $stream $name
    }
    close $stream

    # Cells by class, and the pins and ports that connect them
    set macros [open $out/macros.txt w]
    set cells  [open $out/cells.tsv w]
    set pins   [open $out/pins.tsv w]
    foreach cell [get_cells *] {
        set name         [get_full_name $cell]
        set reference    [get_property $cell ref_name]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
            set class "macro"
            puts $macros $name
        } elseif {[lsearch -exact $gate_cells $reference] >= 0} {
            set class "clock_gate"
        } elseif {[get_property $library_cell is_sequential]} {
            set class "register"
        } elseif {[dict exists $tree $name]} {
            set class "clock_tree"
        } else {
            set class "logic"
        }
        puts $cells "$name\t$reference\t$class"
        foreach pin [get_pins -of_objects $cell] {
            # An unconnected pin, as on a spare cell, can give NULL
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                puts $pins "$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[get_full_name $net]\t[get_property $pin is_clock]"
            }
        }
    }
    close $macros
    close $cells
    close $pins

    set stream [open $out/ports.tsv w]
    foreach port [get_ports *] {
        set net [get_nets -quiet -of_objects $port]
        puts $stream "[get_full_name $port]\t[get_property $port direction]\t[expr {$net in {"" NULL} ? "" : [get_full_name $net]}]"
    }
    close $stream

    set stream [open $out/clocks.tsv w]
    foreach clock [all_clocks] {
        puts $stream "[get_name $clock]\t[get_property $clock period]"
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
    report_power -digits 6 > $out/power.txt
    report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json
}
