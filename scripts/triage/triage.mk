# ---------------------------------------------------------------------------
# triage.mk    Worst path groups of the routed block
# ---------------------------------------------------------------------------

BUILD               ?= build
FLOW_HOME           ?= /opt/orfs/flow

include tools/triage.mk

TRIAGE_DIR          ?= $(BUILD)/triage
TRIAGE_THREADS      ?= 4
TRIAGE_DB           ?= $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base/6_final.odb
TRIAGE_SPEF_SLOW    ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics/slow_1p08V_125C.spef
TRIAGE_SPEF_FAST    ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics/fast_1p32V_m40C.spef
TRIAGE_SDC          ?= $(FUNC_SDC)

# Paths kept in each path group, and paths listed for each check
TRIAGE_PATHS        ?= 200
TRIAGE_WORST        ?= 10
TRIAGE_GROUPS       ?= check,group,clock,unit,macro

TRIAGE_LIB_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TRIAGE_LIBERTY_SLOW := $(TRIAGE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(foreach macro,$(DESIGN_MACROS),$(TRIAGE_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
TRIAGE_LIBERTY_FAST := $(TRIAGE_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(foreach macro,$(DESIGN_MACROS),$(TRIAGE_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)

TRIAGE_SLOW         := $(TRIAGE_DIR)/slow_1p08V_125C
TRIAGE_FAST         := $(TRIAGE_DIR)/fast_1p32V_m40C
TRIAGE_DRIVER        = python3 scripts/triage/triage.py --by $(TRIAGE_GROUPS) --worst $(TRIAGE_WORST)

.PHONY: triage triage-bad triage-test

# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------

# One corner: $(1) folder, $(2) max or min, $(3) report, $(4) Liberty, $(5) SPEF.
# The layout and parasitics are not prerequisites, because their rules rerun
# the layout and the sign-off. A missing input fails the stamp.
define triage_corner
$(1)/inputs.sha256: FORCE
	$$(call content_stamp,$(TRIAGE_DB) $(5) $(TRIAGE_SDC) scripts/triage/paths.tcl $(4),$(2) $(TRIAGE_PATHS))

$(1)/$(3): $(1)/inputs.sha256
	rm -f $$@
	TRIAGE_OUT='$(1)' \
	TRIAGE_SIDE='$(2)' \
	TRIAGE_PATHS='$(TRIAGE_PATHS)' \
	TRIAGE_LIBERTY='$(4)' \
	TRIAGE_DB='$(TRIAGE_DB)' \
	TRIAGE_SPEF='$(5)' \
	TRIAGE_SDC='$(TRIAGE_SDC)' \
	$(TRIAGE_STA_COMMAND) scripts/triage/paths.tcl > $(1)/paths.log 2>&1 \
	    && grep -q '^TRIAGE PATHS DONE' $(1)/paths.log && ! grep -q '^\[ERROR' $(1)/paths.log \
	    || { tail -20 $(1)/paths.log; rm -f $$@; exit 1; }
	grep '^\[WARNING' $(1)/paths.log || true
	cat $(1)/annotation.txt
endef

$(eval $(call triage_corner,$(TRIAGE_SLOW),max,setup.rpt,$(TRIAGE_LIBERTY_SLOW),$(TRIAGE_SPEF_SLOW)))
$(eval $(call triage_corner,$(TRIAGE_FAST),min,hold.rpt,$(TRIAGE_LIBERTY_FAST),$(TRIAGE_SPEF_FAST)))

# ---------------------------------------------------------------------------
# Triage
# ---------------------------------------------------------------------------

triage: $(TRIAGE_SLOW)/setup.rpt $(TRIAGE_FAST)/hold.rpt
	$(TRIAGE_DRIVER) --rst $(TRIAGE_DIR)/triage.rst $^ \
	    --corner $(notdir $(TRIAGE_SLOW)) --corner $(notdir $(TRIAGE_FAST)) > $(TRIAGE_DIR)/triage.txt
	cat $(TRIAGE_DIR)/triage.txt

# A copy of a good report with one pin line broken must fail on exactly that
# line. The good report is read first, so that only the broken line can fail.
TRIAGE_BAD_SOURCE   ?= $(TRIAGE_SLOW)/setup.rpt
TRIAGE_BAD_PIN      ?= 30

triage-bad: $(TRIAGE_BAD_SOURCE)
	mkdir -p $(TRIAGE_DIR)/bad
	$(TRIAGE_DRIVER) $(TRIAGE_BAD_SOURCE) > /dev/null
	line=$$(grep -n ' (sg13g2_' $(TRIAGE_BAD_SOURCE) | sed -n '$(TRIAGE_BAD_PIN)p' | cut -d: -f1); \
	test -n "$$line" || { echo "no pin line $(TRIAGE_BAD_PIN) in $(TRIAGE_BAD_SOURCE)"; exit 1; }; \
	sed "$${line}s/ (sg13g2_/ sg13g2_/" $(TRIAGE_BAD_SOURCE) > $(TRIAGE_DIR)/bad/broken.rpt; \
	sed -n "$${line}p" $(TRIAGE_DIR)/bad/broken.rpt; \
	if $(TRIAGE_DRIVER) $(TRIAGE_DIR)/bad/broken.rpt > $(TRIAGE_DIR)/bad/triage.log 2>&1; then \
	  echo "triage.py passed a report with a broken line"; exit 1; \
	fi; \
	cat $(TRIAGE_DIR)/bad/triage.log; \
	if grep -q "broken.rpt:$$line: unparsed line" $(TRIAGE_DIR)/bad/triage.log; then \
	  echo "triage.py failed on the broken line $$line, as it must"; \
	else \
	  echo "triage.py failed, but not on the broken line $$line"; exit 1; \
	fi

triage-test:
	python3 -m pytest -q -p no:cacheprovider scripts/triage/test_triage.py

clean::
	rm -rf $(TRIAGE_DIR)
