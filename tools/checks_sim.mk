# ---------------------------------------------------------------------------
# checks_sim.mk    Simulator commands of the scan and X checks
# ---------------------------------------------------------------------------

# Both runs use the kit's cell models with timing checks off, because the
# netlist carries no delays and starts from X. The macro models need
# FUNCTIONAL. Each run reads the file list that its driver writes.
CHECKS_SIM_OPTIONS  = -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
                      --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(1) is the work folder of the run
SCAN_SIM_COMMAND    = poppy sim -f $(1)/files.f $(CHECKS_SIM_OPTIONS) --top berm_scan_tb \
                      --cache $(1)/cache

# ---------------------------------------------------------------------------
# Four-state run after reset
# ---------------------------------------------------------------------------

XCHECK_SIM_COMMAND  = poppy sim -f $(1)/files.f $(CHECKS_SIM_OPTIONS) --top berm_xcheck_tb \
                      --cache $(1)/cache
