# ---------------------------------------------------------------------------
# timing_model.tcl    Liberty view of the routed block at one corner
# ---------------------------------------------------------------------------

# One corner a session. With several corners loaded, a view can take a
# figure of another corner (the fast view got the slow minimum period).
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_OUT)
