# ---------------------------------------------------------------------------
# power_sim.mk    Simulator and power tool commands of the power runs
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Gate-level simulation with poppy
# ---------------------------------------------------------------------------

# poppy runs the netlist on the kit's own cell models, whose clock gate holds
# its enable in a latch. Timing checks are off, because the netlist carries
# no delays and starts from X.
POWER_SIM_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SIM_MODELS  := $(POWER_SIM_KIT)/sg13g2_udp.v $(POWER_SIM_KIT)/sg13g2_stdcell.v
POWER_SIM_NAME    := poppy, kit cell models, no timing checks
POWER_SIM_COMMAND  = poppy sim -f $(POWER_DIR)/sim/files.f -DFUNCTIONAL -nospecify \
                     --timescale 1ns/1ps --top berm_power_dump \
                     --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
                     --cache $(POWER_DIR)/sim/cache

# ---------------------------------------------------------------------------
# Power analysis with laypnr
# ---------------------------------------------------------------------------

POWER_STA_NAME    := laypnr
POWER_STA_COMMAND  = laypnr -no_splash -threads $(POWER_THREADS) -exit
