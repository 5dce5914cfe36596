# ---------------------------------------------------------------------------
# eco.mk    ECO stage commands with gatesyn and laypnr
# ---------------------------------------------------------------------------

ECO_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/berm_sec/eco
ECO_LOGS     = $(PNR_WORK)/logs/ihp-sg13g2/berm_sec/eco
ECO_START    = $(PNR_RESULTS)/6_final.odb
ECO_HOOKS    = tools/eco_hooks.tcl
ECO_THREADS ?= $(PNR_CORES)

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_READ     = $(ECO_DIR)/read.tcl

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# The rule and settings of the frozen design, on the copy's files
$(ECO_SYNTH_NETLIST): $(ECO_SOURCES_STAMP) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# ---------------------------------------------------------------------------
# Chains of the start and the target netlist
# ---------------------------------------------------------------------------

$(ECO_READ): tools/eco.mk
	mkdir -p $(@D)
	{ echo 'read_lef $(ECO_PLATFORM)/lef/sg13g2_tech.lef'; \
	  echo 'read_lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef'; \
	  for macro in $(DESIGN_MACROS); do echo "read_lef $(ECO_PLATFORM)/lef/$$macro.lef"; done; \
	  echo 'read_liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib'; \
	  for macro in $(DESIGN_MACROS); do echo "read_liberty $(ECO_PLATFORM)/lib/$${macro}_slow_1p08V_125C.lib"; done; \
	} > $@

$(ECO_DIR)/stamps/chains.sha256: FORCE
	$(call content_stamp,$(ECO_START) flow/eco_chains.tcl $(ECO_READ),)

$(ECO_CHAINS): $(ECO_READ) $(ECO_DIR)/stamps/chains.sha256
	{ cat $(ECO_READ); echo 'read_db $(ECO_START)'; echo 'source flow/eco_chains.tcl'; } > $(ECO_DIR)/chains.tcl
	ECO_CHAINS=$@ laypnr -threads $(ECO_THREADS) -exit $(ECO_DIR)/chains.tcl > $(ECO_DIR)/chains.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/chains.log; exit 1; }
	grep 'FLW-0942' $(ECO_DIR)/chains.log

$(ECO_DIR)/stamps/target.sha256: FORCE
	$(call content_stamp,$(ECO_SYNTH_NETLIST) $(ECO_CHAINS) flow/eco_target.tcl flow/scan_swap.tcl flow/macros.tcl $(ECO_READ),$(CLOCK_ROOT_GATE))

$(ECO_TARGET): $(ECO_SYNTH_NETLIST) $(ECO_CHAINS) $(ECO_DIR)/stamps/target.sha256 $(ECO_READ)
	{ cat $(ECO_READ); echo 'read_verilog $(ECO_SYNTH_NETLIST)'; echo 'link_design $(DESIGN_TOP)'; \
	  echo 'source flow/eco_target.tcl'; } > $(ECO_DIR)/target.tcl
	BERM_FLOW=flow ECO_CHAINS=$(ECO_CHAINS) ECO_TARGET=$@ CLOCK_ROOT_GATE='$(CLOCK_ROOT_GATE)' \
	  laypnr -threads $(ECO_THREADS) -exit $(ECO_DIR)/target.tcl > $(ECO_DIR)/target.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/target.log; exit 1; }
	grep -E 'FLW-094[69]|New (gate|register)' $(ECO_DIR)/target.log

# ---------------------------------------------------------------------------
# The ECO on the routed start
# ---------------------------------------------------------------------------

# The stage runs in the flow's own environment as a variant of the design,
# so that the report and GDS steps of the flow finish it
ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=eco

$(ECO_DIR)/stamps/eco.sha256: FORCE
	$(call content_stamp,$(ECO_START) $(ECO_TARGET) $(ECO_CHAINS) flow/eco.tcl flow/eco_settings.tcl $(ECO_HOOKS),$(PNR_CORES))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_TARGET) $(ECO_CHAINS) $(ECO_DIR)/stamps/eco.sha256
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/6_final.*
	cp $(ECO_START) $(ECO_RESULTS)/6_0_start.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_HOOKS=$(abspath $(ECO_HOOKS)) ECO_TARGET=$(abspath $(ECO_TARGET)) ECO_CHAINS=$(abspath $(ECO_CHAINS)) \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -E 'FLW-095|RSZ-003|DRT-0199|ANT-000|worst slack' $(ECO_LOGS)/7_eco.log
	test -f $@ || { tail -20 $(ECO_LOGS)/7_eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
