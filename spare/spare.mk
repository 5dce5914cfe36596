# ---------------------------------------------------------------------------
# spare.mk    Spare cells of release 1.3 on the routed 1.2 layout
# ---------------------------------------------------------------------------

SPARE_DIR     = $(BUILD)/spare
SPARE_PLAN    = flow/spare_plan.tsv
SPARE_FINAL   = $(BUILD)/final/$(DESIGN_TOP)_spare
SPARE_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef)

# Settings of the plan (specification, section 16)
SPARE_PLAN_ARGS = --reach 200 --spread 20 --pin-channel 15 --edge 3 --grid 20 --fix-gates 20 --fix-flops 2 --fix-reach 450 \
                  --hot u_regs u_error u_metrics u_ilc u_ingress --hot-share 0.85

include tools/spare.mk

.PHONY: spare-plan spare-layout spare-final spares spares-bad picture-spare spare-views

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# The plan is committed. It is made again from the rebuilt 1.2 layout only
# when its script or settings change.
spare-plan: $(ECO_FINAL).def
	python3 scripts/spares/plan.py --def $(ECO_FINAL).def --lef $(SPARE_LEFS) $(SPARE_PLAN_ARGS) \
	    --out $(SPARE_PLAN)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The start is the 1.2 layout, rebuilt with 1.1 first
spare-layout:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory spare-final

spare-final: $(SPARE_RESULTS)/6_final.gds
	mkdir -p $(dir $(SPARE_FINAL))
	for kind in def gds; do \
	  cmp -s $(SPARE_RESULTS)/6_final.$$kind $(SPARE_FINAL).$$kind \
	    || cp $(SPARE_RESULTS)/6_final.$$kind $(SPARE_FINAL).$$kind; \
	done

clean::
	rm -rf $(SPARE_DIR) $(SPARE_FINAL).def $(SPARE_FINAL).gds

# ---------------------------------------------------------------------------
# Own check
# ---------------------------------------------------------------------------

SPARE_CHECK_DEF    ?= $(SPARE_FINAL).def
SPARE_CHECK_POWER  ?= $(BUILD)/power-spare
SPARE_CHECK_DIR    ?= $(SPARE_DIR)/check
SPARE_CHECK_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                      $(foreach macro,$(DESIGN_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef)
SPARE_CHECK         = python3 scripts/spares/check_spares.py --lef $(SPARE_CHECK_LEFS) --plan $(SPARE_PLAN) \
                      --toggles $(foreach run,idle stepping scanning,$(SPARE_CHECK_POWER)/$(run)/net_toggles.tsv) \
                      --clock-nets $(SPARE_CHECK_POWER)/scanning/clock_nets.tsv \
                      --reach 200 --count-min 550 --count-max 750 --tie-loads 8 \
                      --fix-gates 20 --fix-flops 2 --fix-reach 450

# The layout, the plan and the power runs are read, never made here
spares:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) --out $(SPARE_CHECK_DIR)

# The check must fail on the 1.2 layout, which has no spares, and on the 1.3
# layout with one spare output added to a start net
SPARE_BAD       = $(SPARE_CHECK_DIR)/bad
SPARE_BAD_NET  ?= u_regs._0076_
SPARE_BAD_PIN  ?= spare_g00_inv_1_0 Y

spares-bad:
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	if $(SPARE_CHECK) --def $(ECO_FINAL).def --out $(SPARE_BAD)/none > $(SPARE_BAD)/none.log 2>&1; then \
	  echo "check_spares.py passed a layout without spares"; exit 1; \
	fi
	grep -E '^(count|reach) ' $(SPARE_BAD)/none/report.txt
	grep -q '^count  *FAIL' $(SPARE_BAD)/none/report.txt && grep -q '^reach  *FAIL' $(SPARE_BAD)/none/report.txt \
	  || { echo "check_spares.py failed the layout without spares, but not on count and reach"; exit 1; }
	perl -pe 's/^(    - \Q$(SPARE_BAD_NET)\E) /$$1 ( $(SPARE_BAD_PIN) ) /' $(SPARE_CHECK_DEF) > $(SPARE_BAD)/loaded.def
	grep -qF -- '- $(SPARE_BAD_NET) ( $(SPARE_BAD_PIN) )' $(SPARE_BAD)/loaded.def \
	  || { echo "the loaded spare output was not written into the DEF"; exit 1; }
	if $(SPARE_CHECK) --def $(SPARE_BAD)/loaded.def --out $(SPARE_BAD)/loaded > $(SPARE_BAD)/loaded.log 2>&1; then \
	  echo "check_spares.py passed a loaded spare output"; exit 1; \
	fi
	grep -A2 '^outputs ' $(SPARE_BAD)/loaded/report.txt
	grep -q '^outputs  *FAIL' $(SPARE_BAD)/loaded/report.txt \
	  || { echo "check_spares.py failed the loaded output, but not on outputs"; exit 1; }
	echo "check_spares.py failed both bad layouts, as it must"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

SPARE_PICTURE        ?= $(SPARE_DIR)/spare_die.png
SPARE_PICTURE_DETAIL ?= $(SPARE_DIR)/spare_detail.png
SPARE_PICTURE_GROUP  ?= spare_g25_

picture-spare:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" PICTURE_DEF=$(SPARE_FINAL).def \
	  PICTURE_GROUP=$(SPARE_PICTURE_GROUP) PICTURE_PNG=$(SPARE_PICTURE) \
	  PICTURE_DETAIL_PNG=$(SPARE_PICTURE_DETAIL) $(PNR_VIEWER) -gui -no_splash -exit flow/picture_spares.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The committed views are those of 1.3. A plain make views takes the 1.1
# layout, so the views of a new 1.3 layout are copied with this target.
spare-views:
	$(MAKE) --no-print-directory views HANDOFF_RESULTS=$(SPARE_RESULTS) \
	    HANDOFF_SPEF_DIR=$(BUILD)/signoff/$(DESIGN_TOP)_spare.parasitics/parasitics
