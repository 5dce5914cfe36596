# ---------------------------------------------------------------------------
# global_route.tcl    Spares and macro diodes before global routing
# ---------------------------------------------------------------------------

source $::env(GRADE_FLOW)/spares.tcl
source $::env(BERM_FLOW)/macro_antennas.tcl
