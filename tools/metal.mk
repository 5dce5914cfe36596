# ---------------------------------------------------------------------------
# metal.mk    Metal-only change stage commands with laypnr
# ---------------------------------------------------------------------------

METAL_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/berm_sec/metal
METAL_LOGS     = $(PNR_WORK)/logs/ihp-sg13g2/berm_sec/metal
METAL_REPORTS  = $(PNR_WORK)/reports/ihp-sg13g2/berm_sec/metal
METAL_START    = $(SPARE_RESULTS)/6_final.odb
METAL_HOOKS    = tools/metal_hooks.tcl

# The stage runs in the flow's own environment as a variant of the design,
# so that the report and GDS steps of the flow finish it
METAL_MAKE = $(PNR_MAKE) FLOW_VARIANT=metal

$(METAL_DIR)/stamps/stage.sha256: FORCE
	$(call content_stamp,$(METAL_START) $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_CHANGE) flow/metal.tcl $(METAL_HOOKS),$(PNR_CORES))

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_DIR)/stamps/stage.sha256
	mkdir -p $(METAL_RESULTS) $(METAL_DIR)
	rm -f $@ $(METAL_RESULTS)/6_final.*
	cp $(METAL_START) $(METAL_RESULTS)/6_0_start.odb
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_0_start.sdc
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(METAL_MAKE) run RUN_SCRIPT=$(abspath flow/metal.tcl) RUN_LOG_NAME_STEM=7_metal \
	  METAL_CHANGE=$(abspath $(METAL_CHANGE)) METAL_HOOKS=$(abspath $(METAL_HOOKS)) > $(METAL_DIR)/stage.log 2>&1 || { tail -20 $(METAL_DIR)/stage.log; exit 1; }
	grep -E 'FLW-09[89]|DRT-0199|ANT-000|Total wire length' $(METAL_LOGS)/7_metal.log
	test -f $@ || { tail -20 $(METAL_LOGS)/7_metal.log; exit 1; }

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_MAKE) do-6_report do-gds > $(METAL_DIR)/finish.log 2>&1 || { tail -20 $(METAL_DIR)/finish.log; exit 1; }

# ---------------------------------------------------------------------------
# Paths through the change
# ---------------------------------------------------------------------------

METAL_PATHS_THREADS ?= 4
METAL_PATHS_STA      = laypnr -no_splash -no_init -threads $(METAL_PATHS_THREADS) -exit

# $(1) folder, $(2) max or min, $(3) Liberty files, $(4) SPEF, $(5) SDC; one
# corner a session
define metal_paths_corner
$(1)/slack.tsv: FORCE
	mkdir -p $(1)
	METAL_PATHS_OUT='$(1)' METAL_PATHS_SIDE='$(2)' METAL_PATHS_LIBERTY='$(3)' \
	METAL_PATHS_DB='$(METAL_RESULTS)/6_final.odb' METAL_PATHS_SPEF='$(4)' METAL_PATHS_SDC='$(5)' \
	METAL_CHANGE='$(METAL_CHANGE)' \
	$(METAL_PATHS_STA) scripts/metal/paths.tcl > $(1)/paths.log 2>&1 \
	    && grep -q '^METAL PATHS DONE' $(1)/paths.log && ! grep -q '^\[ERROR\|METAL PATHS ERROR' $(1)/paths.log \
	    || { tail -20 $(1)/paths.log; rm -f $$@; exit 1; }
endef
