# ---------------------------------------------------------------------------
# measure.tcl    Areas and clock arrivals of the routed block
# ---------------------------------------------------------------------------

set out $::env(MEASURE_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(MEASURE_LIBERTY) {
    read_liberty $lib
}

if {$::env(MEASURE_DEF) ne ""} {
    foreach lef $::env(MEASURE_LEFS) {
        read_lef $lef
    }
    read_def $::env(MEASURE_DEF)
} else {
    read_db $::env(MEASURE_DB)
}

# The SDC places its port budgets at the mean clock arrival, which is only
# right once the parasitics are in, so the SPEF is read first
read_spef $::env(MEASURE_SPEF)
report_parasitic_annotation > $out/annotation.txt

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

set count [dict create cells 0 fill 0 macros 0]
set area  [dict create cells 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        BLOCK       { set kind macros }
        CORE_SPACER { set kind fill }
        default     { set kind cells }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set stream [open $out/design.tsv w]
foreach {name box} [list die $die core $core] {
    puts $stream "${name}_lx\t[microns [$box xMin]]"
    puts $stream "${name}_ly\t[microns [$box yMin]]"
    puts $stream "${name}_ux\t[microns [$box xMax]]"
    puts $stream "${name}_uy\t[microns [$box yMax]]"
}
foreach kind {cells fill macros} {
    puts $stream "${kind}_count\t[dict get $count $kind]"
    puts $stream "${kind}_area\t[dict get $area $kind]"
}
close $stream

# ---------------------------------------------------------------------------
# Register clock arrivals
# ---------------------------------------------------------------------------

# Late arrival of the rising edge, with the SDC's derates. Macros are left
# out here and measured on their own below.
set stream [open $out/registers.tsv w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        puts $stream "$clock_name\t[get_full_name $cell]\t[get_property $pin arrival_max_rise]"
    }
}
close $stream

# ---------------------------------------------------------------------------
# SRAM clocks and the registers that capture their read data
# ---------------------------------------------------------------------------

set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

set macros   [open $out/macros.tsv w]
set captures [open $out/captures.tsv w]
foreach cell [get_cells *] {
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        puts $macros "memory\t[get_full_name $cell]"
    }
}
foreach name $::env(MEASURE_MACROS) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        puts $macros "missing\t$name"
        continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == A_CLK"]
    set clock_names [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    puts $macros "clock\t$name\t[join $clock_names ,]\t[get_property $clock_pin arrival_max_rise]"

    # Endpoints reached from the read data; antenna diodes and the like
    # are leaves of the fanout too, so only register data pins are kept
    set read_pins [get_pins -of_objects $cell -filter "name =~ A_DOUT*"]
    set ends [get_fanout -from $read_pins -endpoints_only -flat]
    foreach end $ends {
        set end_name [get_full_name $end]
        if {![dict exists $data_pins $end_name]} {
            continue
        }
        set register [get_cells -of_objects $end]
        if {[get_property [get_lib_cells -of_objects $register] is_memory]} {
            continue
        }
        puts $captures "$name\t[get_full_name $register]"
    }
}
close $macros
close $captures

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Each clock is walked from its port through buffers, inverters and clock
# gates. A tree cell is written with its level, and a sink (a register or
# macro clock pin) with the number of tree cells above it and its slew.
set stream [open $out/clock_tree.tsv w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets [list]
    foreach source [get_property $clock sources] {
        lappend nets [list [get_nets -of_objects $source] 0]
    }
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set library_cell [get_lib_cells -of_objects $cell]
            set reference [get_property $cell ref_name]
            if {[get_property $pin is_clock] || [get_property $library_cell is_memory]} {
                if {[get_property $pin is_clock] && [lsearch -exact $::env(MEASURE_CLOCK_GATES) $reference] >= 0} {
                    set kind gate
                } else {
                    set sink [expr {[get_property $library_cell is_memory] ? "macro" : "sink"}]
                    puts $stream "$sink\t$clock_name\t[get_full_name $cell]\t$level\t[get_property $pin slew_max]"
                    continue
                }
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                set kind buffer
            } else {
                continue
            }
            puts $stream "$kind\t$clock_name\t[get_full_name $cell]\t[expr {$level + 1}]\t$reference"
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend nets [list $next [expr {$level + 1}]]
                }
            }
        }
    }
}

# The root gate's enable must settle ahead of the whole tree
set enable [get_pins $::env(MEASURE_ROOT_GATE)/GATE]
puts $stream "root\t[get_full_name $enable]\t[get_property $enable slack_max]"
close $stream

puts "MEASURE DONE"
