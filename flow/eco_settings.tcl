# ---------------------------------------------------------------------------
# eco_settings.tcl    Clock hookup of the release 1.2 ECO
# ---------------------------------------------------------------------------

# New registers without a gate of their own, each with the start register
# whose leaf net it joins
set ::eco_clock_peers {
  {u_error.error_clipped$_DFF_PP0_} {u_error.error_valid$_DFF_PP0_}
}

# Start gate whose clock input and tree shape a new gate copies
set ::eco_gate_peer {u_regs.clockgate$_20}
