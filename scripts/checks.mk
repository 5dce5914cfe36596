# ---------------------------------------------------------------------------
# checks.mk    Scan shift and X checks in simulation
# ---------------------------------------------------------------------------

BUILD          ?= build
PDK_ROOT       ?= /opt/pdk

CHECKS_DIR     ?= $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_NETLIST ?= $(BUILD)/orfs/results/ihp-sg13g2/berm_sec/base/3_place.v

include tools/checks_sim.mk

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

CHECKS_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MODELS  := $(CHECKS_CELLS)/sg13g2_udp.v $(CHECKS_CELLS)/sg13g2_stdcell.v \
                  $(CHECKS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(CHECKS_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(CHECKS_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# ---------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# ---------------------------------------------------------------------------

# The netlist is not a prerequisite, because its rule reruns the layout. A
# missing netlist fails the driver.
SCAN_DRIVER     = python3 scripts/scan/scan_chains.py --netlist $(CHECKS_NETLIST) --chains 8 \
                  --models $(CHECKS_MODELS) --bench scripts/scan/berm_scan_tb.sv

# Chain 3 is cut halfway along, and both the trace and the shift must find it
SCAN_BAD_CHAIN ?= 3

.PHONY: scan-shift scan-shift-bad

scan-shift:
	mkdir -p $(CHECKS_DIR)/scan
	$(SCAN_DRIVER) --out $(CHECKS_DIR)/scan --files $(CHECKS_DIR)/scan/files.f \
	    --sim-command '$(call SCAN_SIM_COMMAND,$(CHECKS_DIR)/scan)'

scan-shift-bad:
	mkdir -p $(CHECKS_DIR)/scan-bad
	$(SCAN_DRIVER) --out $(CHECKS_DIR)/scan-bad --files $(CHECKS_DIR)/scan-bad/files.f \
	    --sim-command '$(call SCAN_SIM_COMMAND,$(CHECKS_DIR)/scan-bad)' --cut-chain $(SCAN_BAD_CHAIN)

# ---------------------------------------------------------------------------
# Unknown outputs after reset, RTL and placed netlist
# ---------------------------------------------------------------------------

XCHECK_DRIVER   = python3 scripts/xcheck/xcheck.py --design design.json --models $(CHECKS_MODELS) \
                  --bench scripts/xcheck/berm_xcheck_tb.sv

# The bad input loses the reset of the servo stream's active flag
XCHECK_BAD_RESET ?= berm_fusion.sv:stream_active

.PHONY: xcheck xcheck-placed xcheck-bad

xcheck:
	mkdir -p $(CHECKS_DIR)/xcheck
	$(XCHECK_DRIVER) --out $(CHECKS_DIR)/xcheck --files $(CHECKS_DIR)/xcheck/files.f \
	    --sim-command '$(call XCHECK_SIM_COMMAND,$(CHECKS_DIR)/xcheck)'

xcheck-placed:
	mkdir -p $(CHECKS_DIR)/xcheck-placed
	$(XCHECK_DRIVER) --out $(CHECKS_DIR)/xcheck-placed --files $(CHECKS_DIR)/xcheck-placed/files.f \
	    --sim-command '$(call XCHECK_SIM_COMMAND,$(CHECKS_DIR)/xcheck-placed)' --netlist $(CHECKS_NETLIST)

xcheck-bad:
	mkdir -p $(CHECKS_DIR)/xcheck-bad
	$(XCHECK_DRIVER) --out $(CHECKS_DIR)/xcheck-bad --files $(CHECKS_DIR)/xcheck-bad/files.f \
	    --sim-command '$(call XCHECK_SIM_COMMAND,$(CHECKS_DIR)/xcheck-bad)' --drop-reset $(XCHECK_BAD_RESET)

clean::
	rm -rf $(CHECKS_DIR)/scan $(CHECKS_DIR)/scan-bad $(CHECKS_DIR)/xcheck $(CHECKS_DIR)/xcheck-placed \
	    $(CHECKS_DIR)/xcheck-bad
