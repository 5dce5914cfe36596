# ---------------------------------------------------------------------------
# pnr.mk    Layout from floorplan to GDS with laypnr
# ---------------------------------------------------------------------------

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_VIEWER    ?= openroad
PNR_PYTHON    ?= python3
PNR_CORES     ?= 8
PNR_CONFIG    ?= flow/config.mk
PNR_FINAL_NAME ?= berm_sec
# Hooks and settings of a configuration that includes another
PNR_EXTRA_INPUTS ?=

PNR_WORK       = $(BUILD)/orfs
PNR_RESULTS    = $(PNR_WORK)/results/ihp-sg13g2/berm_sec/base
PNR_REPORTS    = $(PNR_WORK)/reports/ihp-sg13g2/berm_sec/base
PNR_NETLIST   ?= $(BUILD)/synth/berm_sec.v
PNR_SDC       ?= constraints/berm_sec_func.sdc
PNR_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAMS      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PNR_LEFS       = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(foreach m,$(PNR_SRAMS),$(PNR_PLATFORM)/lef/$(m).lef)

# The netlist comes from synthesis, so 1_2_yosys.* are marked old (-o) and
# the stock flow never runs its own synthesis
PNR_MAKE = $(MAKE) --no-print-directory -C $(PNR_WORK) -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) \
           WORK_HOME=$(abspath $(PNR_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
           SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
           -o $(abspath $(PNR_RESULTS))/1_2_yosys.v -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan place cts route-global route final layout check-floorplan check-floorplan-bad \
        picture-place picture-route picture-congestion

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_WORK)/floorplan.mk: $(PNR_NETLIST) flow/floorplan.py $(PNR_WORK)/stamps/floorplan.sha256
	mkdir -p $(@D)
	$(PNR_PYTHON) flow/floorplan.py --config $(PNR_CONFIG) --netlist $(PNR_NETLIST) \
	  --liberty $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --macro-lef $(foreach m,$(PNR_SRAMS),$(PNR_PLATFORM)/lef/$(m).lef) \
	  --output $@
	rm -f $(PNR_RESULTS)/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_WORK)/floorplan.mk \
           $(PNR_WORK)/stamps/floorplan.sha256
	$(call pnr_restart,$(PNR_WORK)/stamps/floorplan.sha256,$(PNR_RESULTS)/2_1_floorplan.odb)
	$(PNR_MAKE) floorplan

place: floorplan
	$(PNR_MAKE) place

$(PNR_RESULTS)/3_place.def $(PNR_RESULTS)/3_place.v: place

# A stage is redone when its hooks or settings change, not only when the
# stage before it does. Each stamp holds the hooks' checksums and the
# stage's lines of the settings.
PNR_STAGE_SETTINGS = $(shell grep -E '^export ($(1))' $(PNR_CONFIG))

# Floorplan and placement share one stamp, since placement settings also
# steer the macro rows, the read registers and the scan chains
PNR_FP_INPUTS      = flow/macros.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl flow/tapcell.tcl \
                     flow/read_registers.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
                     flow/make_tracks.tcl flow/fastroute.tcl flow/ties.tcl
PNR_FP_VARS        = CORE_|CORNERS|SLOW_LIB|FAST_LIB|LIB_FILES|ADDITIONAL_|MAKE_TRACKS|FASTROUTE|MIN_ROUTING|MAX_ROUTING|POST_FLOORPLAN|MACRO_HALO|MACRO_PLACE|TAPCELL|PDN_|GRID_CHANNEL|MACRO_PIN|MACRO_ABUT|READ_REGISTER|IO_PLACER|PRE_IO|SCAN_|POST_GLOBAL|GPL_|PLACE_|HOLD_SLACK|POST_DETAIL|CAP_MARGIN|POST_RESIZE|TIE_|OR_SEED
PNR_CTS_INPUTS     = flow/cts_prepare.tcl flow/cts_repair.tcl flow/macros.tcl $(PNR_SDC)
PNR_CTS_VARS       = CTS_|SKIP_CTS|CLOCK_|MACRO_CLOCK_|HOLD_SLACK|SETUP_SLACK|NUM_CORES
PNR_GRT_INPUTS     = flow/macro_antennas.tcl flow/fastroute.tcl
PNR_GRT_VARS       = MACRO_DIODE|CAP_MARGIN|MIN_ROUTING|MAX_ROUTING|GLOBAL_ROUTE|MAX_REPAIR_ANTENNAS_ITER_GRT|SKIP_INCREMENTAL
PNR_DRT_INPUTS     = flow/route_fill.tcl flow/route_hold.tcl
PNR_DRT_VARS       = FILL_CELLS|POST_DETAIL_ROUTE|ROUTE_HOLD|DETAILED_ROUTE|MAX_REPAIR_ANTENNAS_ITER_DRT|SKIP_ANTENNA

$(PNR_WORK)/stamps/floorplan.sha256: FORCE
	$(call content_stamp,$(PNR_FP_INPUTS) $(PNR_EXTRA_INPUTS),$(call PNR_STAGE_SETTINGS,$(PNR_FP_VARS)) $(PNR_CORES))

$(PNR_WORK)/stamps/cts.sha256: FORCE
	$(call content_stamp,$(PNR_CTS_INPUTS) $(PNR_EXTRA_INPUTS),$(call PNR_STAGE_SETTINGS,$(PNR_CTS_VARS)) $(PNR_CORES))

$(PNR_WORK)/stamps/grt.sha256: FORCE
	$(call content_stamp,$(PNR_GRT_INPUTS) $(PNR_EXTRA_INPUTS),$(call PNR_STAGE_SETTINGS,$(PNR_GRT_VARS)))

$(PNR_WORK)/stamps/drt.sha256: FORCE
	$(call content_stamp,$(PNR_DRT_INPUTS) $(PNR_EXTRA_INPUTS),$(call PNR_STAGE_SETTINGS,$(PNR_DRT_VARS)))

# Drop the stage's database if its stamp is newer
define pnr_restart
	if [ -f $(2) ] && [ $(1) -nt $(2) ]; then rm -f $(2); fi
endef

cts: place $(PNR_WORK)/stamps/cts.sha256
	$(call pnr_restart,$(PNR_WORK)/stamps/cts.sha256,$(PNR_RESULTS)/4_1_cts.odb)
	$(PNR_MAKE) cts

route-global: cts $(PNR_WORK)/stamps/grt.sha256
	$(call pnr_restart,$(PNR_WORK)/stamps/grt.sha256,$(PNR_RESULTS)/5_1_grt.odb)
	$(PNR_MAKE) grt
	grep -E 'overflow|Total wirelength' $(PNR_WORK)/logs/ihp-sg13g2/berm_sec/base/5_1_grt.log | tail -4

route: route-global $(PNR_WORK)/stamps/drt.sha256
	$(call pnr_restart,$(PNR_WORK)/stamps/drt.sha256,$(PNR_RESULTS)/5_2_route.odb)
	$(PNR_MAKE) route

# Fill, final report, final DEF and the GDS merge
final: route
	$(PNR_MAKE) finish

# The copies that sign-off reads
PNR_FINAL_DIR = $(BUILD)/final

# The copies are made after every finish run, and only where the content
# changed. Rules on 6_final.* without a recipe kept the dates that make had
# read before the stage ran, so a new DEF was once left uncopied.
layout: final
	mkdir -p $(PNR_FINAL_DIR)
	for kind in def gds; do \
	  cmp -s $(PNR_RESULTS)/6_final.$$kind $(PNR_FINAL_DIR)/$(PNR_FINAL_NAME).$$kind \
	    || cp $(PNR_RESULTS)/6_final.$$kind $(PNR_FINAL_DIR)/$(PNR_FINAL_NAME).$$kind; \
	done


# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

PNR_CHECK = $(PNR_PYTHON) flow/check_floorplan.py --config $(PNR_CONFIG) \
            --def $(PNR_RESULTS)/3_place.def --netlist $(PNR_RESULTS)/3_place.v \
            --start $(PNR_RESULTS)/3_1_place_scan.v --lef $(PNR_LEFS)

check-floorplan:
	$(PNR_CHECK)

# One pin moved to the wrong side must fail the check
check-floorplan-bad:
	if $(PNR_CHECK) --move-pin sns_valid; then \
	  echo "check_floorplan.py passed a moved pin"; exit 1; \
	else \
	  echo "check_floorplan.py failed the moved pin, as it must"; \
	fi

picture-place:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" \
	  PICTURE_DEF=$(PNR_RESULTS)/3_place.def PICTURE_PNG=$(PNR_REPORTS)/3_place.png \
	  $(PNR_VIEWER) -gui -no_splash -exit flow/picture.tcl

picture-route:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" PICTURE_NETS=1 \
	  PICTURE_DEF=$(PNR_RESULTS)/6_final.def PICTURE_PNG=$(PNR_REPORTS)/6_route.png \
	  $(PNR_VIEWER) -gui -no_splash -exit flow/picture.tcl

# The viewer cannot read the layout database, so the global-route stage is
# written as DEF and routed again there with the flow's layer settings
picture-congestion:
	$(PNR_MAKE) 5_1_grt.odb.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PICTURE_FASTROUTE=flow/fastroute.tcl \
	  PICTURE_DEF=$(PNR_RESULTS)/5_1_grt.odb.def PICTURE_PNG=$(PNR_REPORTS)/5_1_grt_congestion.png \
	  $(PNR_VIEWER) -gui -no_splash -exit flow/picture_congestion.tcl
