# ---------------------------------------------------------------------------
# power.mk    Power ratios and clock-gate share of the placed netlist
# ---------------------------------------------------------------------------

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk

POWER_DIR     ?= $(BUILD)/power
POWER_RST     ?= $(POWER_DIR)/power_report.rst
POWER_THREADS ?= 2

NETLIST       ?= $(BUILD)/orfs/results/ihp-sg13g2/berm_sec/base/3_place.v
POWER_DEF     ?= $(wildcard $(basename $(NETLIST)).def)
POWER_SPEF    ?=
POWER_SDC     ?= constraints/berm_sec_func.sdc

# Plusargs of every bench run, and standard-cell budgets in mW (MODE=MW)
POWER_PLUSARGS ?=
POWER_BUDGETS  ?=

include tools/power_sim.mk

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Power is taken at the typical corner, 1.20 V and 25 C
POWER_PLATFORM    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
POWER_LIBERTY     := $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach macro,$(POWER_SRAMS),$(POWER_PLATFORM)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_LEFS        := $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(POWER_SRAMS),$(POWER_PLATFORM)/lef/$(macro).lef)
POWER_RC          ?= $(POWER_PLATFORM)/setRC.tcl
POWER_CLOCK_GATES := sg13g2_slgcp_1 sg13g2_lgcp_1

# ---------------------------------------------------------------------------
# Simulation sources
# ---------------------------------------------------------------------------

POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_BENCH       ?= tb/berm_sec_model.sv tb/berm_sec_tb.sv
POWER_SOURCES      = $(POWER_SIM_MODELS) \
                     $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(foreach macro,$(POWER_SRAMS),$(POWER_SRAM_MODELS)/$(macro).v) \
                     $(abspath $(NETLIST) $(POWER_BENCH)) \
                     $(abspath scripts/power/berm_power_dump.sv)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: power power-bad power-budget-bad

# The hand-off report is written beside report.txt, for copying under runs/
power: $(POWER_DIR)/report.txt

$(POWER_DIR)/report.txt: $(NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(POWER_BENCH) \
                         scripts/power/power.py scripts/power/power.tcl scripts/power/berm_power_dump.sv \
                         scripts/power/power.mk tools/power_sim.mk
	rm -f $@ $(POWER_DIR)/summary.json $(POWER_RST)
	mkdir -p $(POWER_DIR)/sim
	printf '%s\n' $(POWER_SOURCES) > $(POWER_DIR)/sim/files.f
	python3 scripts/power/power.py \
	    --netlist $(NETLIST) \
	    $(if $(POWER_DEF),--def $(POWER_DEF) --rc $(POWER_RC)) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --sdc $(POWER_SDC) \
	    --liberty $(POWER_LIBERTY) \
	    --lef $(POWER_LEFS) \
	    --clock-gate $(POWER_CLOCK_GATES) \
	    --bench $(POWER_BENCH) \
	    $(foreach plusarg,$(POWER_PLUSARGS),--plusarg $(plusarg)) \
	    $(foreach budget,$(POWER_BUDGETS),--budget $(budget)) \
	    --sim-command '$(POWER_SIM_COMMAND)' \
	    --sim-name '$(POWER_SIM_NAME)' \
	    --sta-command '$(POWER_STA_COMMAND)' \
	    --sta-name '$(POWER_STA_NAME)' \
	    --out $(POWER_DIR) --rst $(POWER_RST) --made-by 'make power' > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	grep '^POWER ' $(POWER_DIR)/power.log

# Corrupted tool reports, a broken split and a bad dump must each stop the script
power-bad:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider scripts/power/test_power.py

# ---------------------------------------------------------------------------
# Clock power
# ---------------------------------------------------------------------------

.PHONY: clock-power

# Reads a finished power run in $(POWER_DIR), with the extraction that it names
# unless POWER_SPEF is given
clock-power:
	python3 scripts/power/clock_power.py \
	    --power-dir $(POWER_DIR) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --liberty $(POWER_LIBERTY) \
	    --rst $(POWER_DIR)/clock_power.rst --json $(POWER_DIR)/clock_power.json \
	    --made-by 'make clock-power'

clean::
	rm -rf $(POWER_DIR)

# Budgets set below the figures of the last run must fail it, on the budgets
# and not on a missing or unreadable summary
POWER_BUDGETS_BAD ?= scanning=1.0 stepping=1.0 idle=0.1
POWER_JUDGED      ?= $(POWER_DIR)/summary.json
POWER_BAD_LOG      = $(dir $(POWER_JUDGED))budget_bad.log

power-budget-bad:
	mkdir -p $(dir $(POWER_BAD_LOG))
	if python3 scripts/power/power.py --judge $(POWER_JUDGED) \
	    $(foreach budget,$(POWER_BUDGETS_BAD),--budget $(budget)) > $(POWER_BAD_LOG) 2>&1; then \
	  cat $(POWER_BAD_LOG); echo "power.py passed figures over their budgets"; exit 1; \
	fi
	cat $(POWER_BAD_LOG)
	if grep -q 'over its budget of' $(POWER_BAD_LOG); then \
	  echo "power.py failed the figures over their budgets, as it must"; \
	else \
	  echo "power.py failed, but not on the budgets"; exit 1; \
	fi
