# ---------------------------------------------------------------------------
# eco_hooks.tcl    Router commands that the ECO stage calls
# ---------------------------------------------------------------------------

# The router's own functional ECO: registers, macros and ports take the
# signals of the new netlist, and every cell that still serves stays
proc berm_take_netlist { netlist } {
  set changed [update_netlist $netlist]
  utl::info FLW 960 "The patched netlist changed the pins of $changed nets."
}
