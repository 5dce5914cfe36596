# ---------------------------------------------------------------------------
# signoff.mk    Whole sign-off and own checks of the routed block
# ---------------------------------------------------------------------------

BUILD             ?= build
FLOW_HOME         ?= /opt/orfs/flow

ROUTED_RESULTS    ?= $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
ROUTED_NETLIST    ?= $(ROUTED_RESULTS)/6_final.v
ROUTED_DB         ?= $(ROUTED_RESULTS)/6_final.odb
ROUTED_CHECKS_DIR ?= $(BUILD)/checks-routed
ROUTED_POWER_DIR  ?= $(BUILD)/power-routed

# One level of the sign-off: its configuration, its layout target, and
# whether it owns the hand-off views
SIGNOFF_NAME      ?= $(DESIGN_TOP)
SIGNOFF_LAYOUT    ?= layout
SIGNOFF_HANDOFF   ?= 1
SIGNOFF_EXTRA     ?=
SIGNOFF_HANDOFF_ARGS ?=

SIGNOFF_DIR       ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_FAILED     = $(BUILD)/signoff/$(SIGNOFF_NAME).failed

# The sign-off run extracts every corner itself into parasitics/. Power and
# the measurements read those files rather than the flow's 6_final.spef, so
# that all figures of a run rest on one extraction.
SIGNOFF_SPEF_TYP   = $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
SIGNOFF_SPEF_SLOW  = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef

include tools/measure.mk

# ---------------------------------------------------------------------------
# Sign-off of the routed block
# ---------------------------------------------------------------------------

# Each step runs even when a step before it failed. A failure is noted, and
# the last line fails the target if there was any. The sign-off command
# exits 1 on FAIL and 2 on ERROR, and 0 on OPEN.
signoff_step = $(2) || echo "$(1) (exit $$?)" >> $(SIGNOFF_FAILED)

.PHONY: signoff signoff-releases signoff-release-1.4 signoff-level signoff-record signoff-record-level measure measure-bad

# The frozen release 1.1, its ECO (release 1.2), the spare cells on that
# (release 1.3) and the metal-only change on those (release 1.4) are signed
# off one after the other by make signoff-releases, each with its own
# configuration, folders and own checks, after every layout is built and
# each rebuilt DEF is compared with its release run's. The hand-off views of
# 1.4 stay in views/.
SIGNOFF_ECO_LEVEL = SIGNOFF_NAME=$(DESIGN_TOP)_eco SIGNOFF_LAYOUT=eco-layout SIGNOFF_HANDOFF=0 \
                    ROUTED_RESULTS=$(ECO_RESULTS) ROUTED_CHECKS_DIR=$(BUILD)/checks-eco \
                    ROUTED_POWER_DIR=$(BUILD)/power-eco MEASURE_DIR=$(BUILD)/measure-eco \
                    TRIAGE_DIR=$(BUILD)/triage-eco POWER_BENCH='$(ECO_BENCH_FILES)' \
                    SIGNOFF_EXTRA=eco-saturation
SIGNOFF_SPARE_LEVEL = SIGNOFF_NAME=$(DESIGN_TOP)_spare SIGNOFF_LAYOUT=spare-layout SIGNOFF_HANDOFF=0 \
                    ROUTED_RESULTS=$(SPARE_RESULTS) ROUTED_CHECKS_DIR=$(BUILD)/checks-spare \
                    ROUTED_POWER_DIR=$(BUILD)/power-spare MEASURE_DIR=$(BUILD)/measure-spare \
                    TRIAGE_DIR=$(BUILD)/triage-spare POWER_BENCH='$(ECO_BENCH_FILES)' \
                    SIGNOFF_EXTRA=spares
SIGNOFF_METAL_LEVEL = SIGNOFF_NAME=$(DESIGN_TOP)_metal SIGNOFF_LAYOUT=metal-layout SIGNOFF_HANDOFF=1 \
                    ROUTED_RESULTS=$(METAL_RESULTS) ROUTED_CHECKS_DIR=$(BUILD)/checks-metal \
                    ROUTED_POWER_DIR=$(BUILD)/power-metal MEASURE_DIR=$(BUILD)/measure-metal \
                    TRIAGE_DIR=$(BUILD)/triage-metal POWER_BENCH='$(METAL_BENCH_FILES)' \
                    SIGNOFF_EXTRA='metal-spares metal-spares-repeat metal-saturation metal-paths'

# Release 2.0, the 133 MHz grade, is laid out anew from its own copy and
# signed off with its own constraints, bench clock, power budgets (section
# 18) and views
SIGNOFF_GRADE_LEVEL = SIGNOFF_NAME=$(GRADE_NAME) SIGNOFF_LAYOUT=grade-layout SIGNOFF_HANDOFF=1 \
                    SIGNOFF_HANDOFF_ARGS='HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_SHIFT_SDC=$(GRADE_SHIFT_SDC)' \
                    ROUTED_RESULTS=$(GRADE_RESULTS) ROUTED_CHECKS_DIR=$(BUILD)/checks-grade \
                    ROUTED_POWER_DIR=$(BUILD)/power-grade MEASURE_DIR=$(BUILD)/measure-grade \
                    TRIAGE_DIR=$(BUILD)/triage-grade POWER_BENCH='$(GRADE_BENCH_FILES)' \
                    FUNC_SDC=$(GRADE_SDC) POWER_SDC=$(GRADE_SDC) POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD) \
                    POWER_BUDGETS='$(GRADE_POWER_BUDGETS)' POWER_JUDGED=$(BUILD)/power-grade/summary.json \
                    SIGNOFF_EXTRA='grade-spares grade-saturation grade-pins grade-pins-bad power-budget-bad'

# The five layouts are built, the rebuilt DEFs of 1.1 to 1.4 compared with
# their release runs', and the grade signed off
signoff:
	status=0; \
	$(MAKE) --no-print-directory metal-layout || status=1; \
	$(MAKE) --no-print-directory grade-layout || status=1; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	$(MAKE) --no-print-directory signoff-level $(SIGNOFF_GRADE_LEVEL) || status=1; \
	exit $$status

signoff-releases:
	status=0; \
	$(MAKE) --no-print-directory metal-layout || status=1; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	$(MAKE) --no-print-directory signoff-level SIGNOFF_HANDOFF=0 || status=1; \
	$(MAKE) --no-print-directory signoff-level $(SIGNOFF_ECO_LEVEL) || status=1; \
	$(MAKE) --no-print-directory signoff-level $(SIGNOFF_SPARE_LEVEL) || status=1; \
	$(MAKE) --no-print-directory signoff-level $(SIGNOFF_METAL_LEVEL) || status=1; \
	exit $$status

# One release level alone, for a release whose inputs changed
signoff-release-1.4:
	status=0; \
	$(MAKE) --no-print-directory metal-layout || status=1; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	$(MAKE) --no-print-directory signoff-level $(SIGNOFF_METAL_LEVEL) || status=1; \
	exit $$status

signoff-record:
	$(MAKE) --no-print-directory signoff-record-level
	$(MAKE) --no-print-directory signoff-record-level $(SIGNOFF_ECO_LEVEL)
	$(MAKE) --no-print-directory signoff-record-level $(SIGNOFF_SPARE_LEVEL)
	$(MAKE) --no-print-directory signoff-record-level $(SIGNOFF_METAL_LEVEL)
	$(MAKE) --no-print-directory signoff-record-level $(SIGNOFF_GRADE_LEVEL)

# The hand-off views are compared with the committed ones during sign-off,
# and their timing models read the sign-off parasitics. The parasitics are
# therefore extracted by a run of their own first, which the whole run
# repeats exactly.
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME).parasitics

# The whole run applies the release bars, under which any open item fails,
# and compares its main figures with runs/signoff.csv. After a change that
# moves them, signoff-record writes that file from the checks that give
# them, and it is committed with the layout that gave them.
SIGNOFF_RECORD_CHECKS ?= bench,size,placement,routing,slack,exceptions,constrained,power

signoff-record-level: $(SIGNOFF_LAYOUT)
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --record --only $(SIGNOFF_RECORD_CHECKS) \
	    --out $(BUILD)/signoff/$(SIGNOFF_NAME).record

signoff-level: $(SIGNOFF_LAYOUT)
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	$(call signoff_step,parasitics,signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --only parasitics \
	    --out $(SIGNOFF_PARASITICS))
	$(if $(filter 1,$(SIGNOFF_HANDOFF)),$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff \
	    HANDOFF_RESULTS=$(ROUTED_RESULTS) HANDOFF_SPEF_DIR=$(SIGNOFF_PARASITICS)/parasitics $(SIGNOFF_HANDOFF_ARGS)))
	$(call signoff_step,sign-off,signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --release \
	    --out $(SIGNOFF_DIR))
	$(call signoff_step,scan-shift,$(MAKE) --no-print-directory scan-shift \
	    CHECKS_NETLIST=$(ROUTED_NETLIST) CHECKS_DIR=$(ROUTED_CHECKS_DIR))
	$(call signoff_step,xcheck-placed,$(MAKE) --no-print-directory xcheck-placed \
	    CHECKS_NETLIST=$(ROUTED_NETLIST) CHECKS_DIR=$(ROUTED_CHECKS_DIR))
	$(call signoff_step,power,$(MAKE) --no-print-directory power \
	    NETLIST=$(ROUTED_NETLIST) POWER_DEF= POWER_SPEF=$(SIGNOFF_SPEF_TYP) POWER_DIR=$(ROUTED_POWER_DIR) \
	    POWER_BENCH='$(POWER_BENCH)')
	$(call signoff_step,clock-power,$(MAKE) --no-print-directory clock-power \
	    POWER_SPEF=$(SIGNOFF_SPEF_TYP) POWER_DIR=$(ROUTED_POWER_DIR))
	$(call signoff_step,measure,$(MAKE) --no-print-directory measure MEASURE_DIR=$(MEASURE_DIR))
	$(if $(SIGNOFF_EXTRA),$(call signoff_step,$(SIGNOFF_EXTRA),$(MAKE) --no-print-directory $(SIGNOFF_EXTRA)))
	$(call signoff_step,triage,$(MAKE) --no-print-directory triage TRIAGE_DIR=$(TRIAGE_DIR) \
	    TRIAGE_DB=$(ROUTED_DB) TRIAGE_SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) \
	    TRIAGE_SPEF_FAST=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef)
	@if [ -s $(SIGNOFF_FAILED) ]; then \
	  echo "Failed:"; sed 's/^/    /' $(SIGNOFF_FAILED); exit 1; \
	fi
	@echo "Sign-off and own checks passed"

# ---------------------------------------------------------------------------
# Measurements at the slow corner
# ---------------------------------------------------------------------------

MEASURE_DIR       ?= $(BUILD)/measure
MEASURE_THREADS   ?= 4
MEASURE_DB        ?= $(ROUTED_DB)
MEASURE_DEF       ?=
MEASURE_SPEF      ?= $(SIGNOFF_SPEF_SLOW)
MEASURE_SDC       ?= $(FUNC_SDC)
MEASURE_POWER     ?= $(ROUTED_POWER_DIR)/summary.json
MEASURE_NETLIST   ?= $(ROUTED_NETLIST)

MEASURE_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
MEASURE_LIBERTY   := $(MEASURE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach macro,$(DESIGN_MACROS),$(MEASURE_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)
MEASURE_LEFS      := $(MEASURE_PLATFORM)/lef/sg13g2_tech.lef $(MEASURE_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(DESIGN_MACROS),$(MEASURE_PLATFORM)/lef/$(macro).lef)
MEASURE_MACROS    := u_grid.u_map0.u_macro u_grid.u_map1.u_macro u_ilc.u_page0.u_macro \
                     u_ilc.u_page1.u_macro u_fusion.u_coef.u_macro u_metrics.u_hist_x.u_macro \
                     u_metrics.u_hist_y.u_macro
MEASURE_CLOCKS    := clk_comp clk_fab
MEASURE_ROOT_GATE := u_clock.u_root_gate.u_cell
MEASURE_CLOCK_GATES := sg13g2_slgcp_1 sg13g2_lgcp_1

# MEASURE_DEF reads the layout as DEF in place of the database
MEASURE_DRIVER     = python3 scripts/measure/measure.py \
                     $(if $(MEASURE_DEF),--def $(MEASURE_DEF) --lef $(MEASURE_LEFS),--db $(MEASURE_DB)) \
                     --spef $(MEASURE_SPEF) --sdc $(MEASURE_SDC) --liberty $(MEASURE_LIBERTY) \
                     --macro $(MEASURE_MACROS) --clock $(MEASURE_CLOCKS) \
                     --root-gate $(MEASURE_ROOT_GATE) --clock-gate $(MEASURE_CLOCK_GATES) \
                     --power-netlist $(MEASURE_NETLIST) --pending tb/pending \
                     --sta-command '$(MEASURE_STA_COMMAND)' --sta-name '$(MEASURE_STA_NAME)'

# Inputs are not prerequisites, because their rules rerun the layout and
# the sign-off. A missing input fails its item.
measure:
	$(MEASURE_DRIVER) --power-summary $(MEASURE_POWER) --out $(MEASURE_DIR)

# A power summary that does not exist must fail the power item
measure-bad:
	mkdir -p $(MEASURE_DIR)/bad
	if $(MEASURE_DRIVER) --power-summary $(MEASURE_DIR)/bad/none/summary.json \
	    --out $(MEASURE_DIR)/bad > $(MEASURE_DIR)/bad/measure.log 2>&1; then \
	  echo "measure.py passed without a power summary"; exit 1; \
	fi
	sed -n '/^Results/,$$p' $(MEASURE_DIR)/bad/report.txt
	if grep -q '^power_ratios *FAIL' $(MEASURE_DIR)/bad/report.txt; then \
	  echo "measure.py failed the missing power summary, as it must"; \
	else \
	  echo "measure.py failed, but not on the power summary"; exit 1; \
	fi

clean::
	rm -rf $(BUILD)/signoff $(ROUTED_CHECKS_DIR) $(ROUTED_POWER_DIR) $(MEASURE_DIR) \
	    $(BUILD)/checks-eco $(BUILD)/power-eco $(BUILD)/measure-eco \
	    $(BUILD)/checks-spare $(BUILD)/power-spare $(BUILD)/measure-spare
