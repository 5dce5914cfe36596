# ---------------------------------------------------------------------------
# paths.tcl    Slack of the paths through the cells of a metal change
# ---------------------------------------------------------------------------

set out $::env(METAL_PATHS_OUT)
set side $::env(METAL_PATHS_SIDE)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(METAL_PATHS_LIBERTY) {
    read_liberty $lib
}
read_db $::env(METAL_PATHS_DB)
read_spef $::env(METAL_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(METAL_PATHS_SDC)

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# One line for each pin of the change table, with the worst path through it.
# Recovery and removal are timed, so the flag's reset pin has its path too.
set sta_recovery_removal_checks_enabled 1
set table [open $::env(METAL_CHANGE) r]
set pins {}
while { [gets $table line] >= 0 } {
    if { [string match {#*} $line] || [string match {instance*} $line] || $line eq "" } {
        continue
    }
    lassign [split $line \t] name pin
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if { $inst eq "" } {
        puts "METAL PATHS ERROR no cell $name"
        continue
    }
    lappend pins "$name/$pin"
}
close $table

set summary [open $out/slack.tsv w]
puts $summary "pin\tslack_ns\tstartpoint\tendpoint"
close [open $out/paths.rpt w]
foreach name [lsort -unique $pins] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
        # A pin that case analysis holds has no path in that mode
        sta::with_output_to_variable text { report_constant $pin }
        set value [lindex $text end]
        set state [expr { $value in {0 1} ? "constant_$value" : "unconstrained" }]
        puts $summary "$name\t$state\t-\t-"
        continue
    }
    set path [lindex $paths 0]
    puts $summary "$name\t[format %.3f [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
    set details [open $out/paths.rpt a]
    puts $details "==== $name"
    close $details
    report_checks -through $pin -path_delay $side -fields {slew cap fanout} -digits 3 >> $out/paths.rpt
}
close $summary

puts "METAL PATHS DONE [llength $pins] pins"
