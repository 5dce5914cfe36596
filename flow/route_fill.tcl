# ---------------------------------------------------------------------------
# route_fill.tcl    Filler cells ahead of detailed routing
# ---------------------------------------------------------------------------

# Fillers placed before detailed routing route clean, and only plain fill
# cells are used because the decap cells break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
