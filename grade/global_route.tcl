# ---------------------------------------------------------------------------
# global_route.tcl    Spares and their tie routes after global routing
# ---------------------------------------------------------------------------

global_route -start_incremental
source $::env(GRADE_FLOW)/spares.tcl
global_route -end_incremental
