# ---------------------------------------------------------------------------
# mode_sdc.tcl    Self-contained SDC of one mode on the routed block
# ---------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The SDC places its port budgets at the mean clock arrival, so the SPEF is
# read ahead of it and the budgets take the arrivals of the extracted tree
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Six digits, as in the effective SDC of the sign-off run
write_sdc -digits 6 $::env(HANDOFF_OUT)
