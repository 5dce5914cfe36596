# ---------------------------------------------------------------------------
# Makefile    berm_sec build from RTL to placement and checks
# ---------------------------------------------------------------------------

# build is a link to a folder under /var/cache that each user makes by hand
BUILD     ?= build
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

.DEFAULT_GOAL := all

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

DESIGN_TOP    := $(call design_field,["top"])
DESIGN_MACROS := $(call design_field,["macros"])
RTL_FILES     ?= $(call design_field,["files"])
FUNC_SDC      := $(call design_field,["flow"]["sdc"])
SHIFT_SDC     := constraints/$(DESIGN_TOP)_shift.sdc

# Written by the layout flow
PLACE_RESULTS ?= $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
PLACE_NETLIST ?= $(PLACE_RESULTS)/3_place.v
PLACE_DEF     ?= $(PLACE_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of the files in $(1) and the settings in $(2). It
# is rewritten only when that text changes, so a stage that depends on it is
# redone on content and never on file dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

include tools/synth.mk
-include tools/pnr.mk
-include tb/bench.mk
-include scripts/power/power.mk
-include scripts/checks.mk
-include scripts/cells/cells.mk
-include scripts/signoff.mk
-include scripts/triage/triage.mk
-include scripts/handoff/handoff.mk
-include eco/eco.mk
-include spare/spare.mk
-include metal/metal.mk
-include grade/grade.mk

.PHONY: all early check-placed ci clean

all: layout

# Constraints and taps of the placed block, before routing
EARLY_INPUT ?= $(PLACE_DEF)

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --early $(EARLY_INPUT) \
	    --out $(BUILD)/signoff/$(DESIGN_TOP).early

# Placement, macros and supply connections of the placed block
check-placed: $(PLACE_DEF)
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --only placement,macros,grid \
	    -D layout=$(basename $(PLACE_DEF)) --out $(BUILD)/signoff/$(DESIGN_TOP).placed

clean::
	rm -rf $(BUILD)/signoff/$(DESIGN_TOP).early $(BUILD)/signoff/$(DESIGN_TOP).placed

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_SIGNOFF_CHECKS ?= lock,design,coverage,mutants
CI_GRADE_CHECKS   ?= lock,design,bench

# The grade is where the flow is new, so CI synthesizes it, proves it equal
# to its RTL, proves its strobe flags, takes it through placement with the
# floorplan, placement and early checks, and runs its bench at 7.5 ns. The
# releases 1.2 to 1.4 are frozen, so their benches run only by make
# signoff-releases. make signoff still rebuilds
# their layouts, because the grade's pins and outline are held to the 1.4 DEF.
ci:
	python3 -m pytest -q -p no:cacheprovider model scripts/triage/test_triage.py scripts/power/test_power.py scripts/power/test_clock_power.py
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) \
	    --out $(BUILD)/signoff/$(DESIGN_TOP).ci
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory grade-equiv-synth
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-check-floorplan grade-check-placed
	$(MAKE) --no-print-directory grade-equiv-place
	$(MAKE) --no-print-directory grade-scan-shift
	$(MAKE) --no-print-directory grade-early
	$(MAKE) --no-print-directory grade-strobe-proof grade-strobe-proof-bad
	signoff run signoff/$(DESIGN_TOP)_133.toml -j $(THREADS) --only $(CI_GRADE_CHECKS) \
	    --out $(BUILD)/signoff/$(DESIGN_TOP)_133.ci
