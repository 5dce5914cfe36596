# ---------------------------------------------------------------------------
# paths.tcl    Full path reports of the routed block
# ---------------------------------------------------------------------------

set out $::env(TRIAGE_OUT)
set side $::env(TRIAGE_SIDE)
set report [dict get {max setup.rpt min hold.rpt} $side]
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(TRIAGE_LIBERTY) {
    read_liberty $lib
}
read_db $::env(TRIAGE_DB)

# The SDC places its port budgets at the mean clock arrival, which is only
# right once the parasitics are in, so the SPEF is read first
read_spef $::env(TRIAGE_SPEF)
report_parasitic_annotation > $out/annotation.txt

set ::clock_tree_built 1
read_sdc $::env(TRIAGE_SDC)

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

report_checks -path_delay $side -group_path_count $::env(TRIAGE_PATHS) \
    -fields {slew cap input_pins nets fanout} -digits 3 \
    -format full_clock_expanded > $out/$report

puts "TRIAGE PATHS DONE"
