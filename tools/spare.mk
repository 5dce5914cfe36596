# ---------------------------------------------------------------------------
# spare.mk    Spare-cell stage commands with laypnr
# ---------------------------------------------------------------------------

SPARE_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/berm_sec/spare
SPARE_LOGS     = $(PNR_WORK)/logs/ihp-sg13g2/berm_sec/spare
SPARE_REPORTS  = $(PNR_WORK)/reports/ihp-sg13g2/berm_sec/spare
SPARE_START    = $(ECO_RESULTS)/6_final.odb

# The stage runs in the flow's own environment as a variant of the design,
# so that the report and GDS steps of the flow finish it
SPARE_MAKE = $(PNR_MAKE) FLOW_VARIANT=spare

$(SPARE_DIR)/stamps/stage.sha256: FORCE
	$(call content_stamp,$(SPARE_START) $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_PLAN) flow/spares.tcl,$(PNR_CORES))

$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_DIR)/stamps/stage.sha256
	mkdir -p $(SPARE_RESULTS) $(SPARE_DIR)
	rm -f $@ $(SPARE_RESULTS)/6_final.*
	cp $(SPARE_START) $(SPARE_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(SPARE_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=7_spare \
	  SPARE_PLAN=$(abspath $(SPARE_PLAN)) > $(SPARE_DIR)/stage.log 2>&1 || { tail -20 $(SPARE_DIR)/stage.log; exit 1; }
	grep -E 'FLW-097|DRT-0199|ANT-000|Total wire length' $(SPARE_LOGS)/7_spare.log
	test -f $@ || { tail -20 $(SPARE_LOGS)/7_spare.log; exit 1; }

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_MAKE) do-6_report do-gds > $(SPARE_DIR)/finish.log 2>&1 || { tail -20 $(SPARE_DIR)/finish.log; exit 1; }
