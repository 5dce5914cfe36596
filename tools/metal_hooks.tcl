# ---------------------------------------------------------------------------
# metal_hooks.tcl    Router commands that the metal-only stage calls
# ---------------------------------------------------------------------------

# Detailed route of the changed nets. Antennas are cured with metal bridges
# alone (-bridge_antennas), because the router's other cures add cells.
proc berm_metal_route { report } {
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -bridge_antennas -verbose 1
}
