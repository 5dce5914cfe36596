# ---------------------------------------------------------------------------
# tapcell.tcl    Row cuts around the macros
# ---------------------------------------------------------------------------

# The kit has no tap or end-cap cells, so the rows are only cut
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Read registers in front of the macro pins
source $::env(BERM_FLOW)/read_registers.tcl
