# ---------------------------------------------------------------------------
# pnr.mk    Floorplan and placement with laypnr
# ---------------------------------------------------------------------------

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_VIEWER    ?= openroad
PNR_PYTHON    ?= python3
PNR_CORES     ?= 4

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
           FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
           WORK_HOME=$(abspath $(PNR_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
           SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
           -o $(abspath $(PNR_RESULTS))/1_2_yosys.v -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan place check-floorplan check-floorplan-bad picture-place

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

$(PNR_WORK)/floorplan.mk: $(PNR_NETLIST) flow/floorplan.py
	mkdir -p $(@D)
	$(PNR_PYTHON) flow/floorplan.py --config flow/config.mk --netlist $(PNR_NETLIST) \
	  --liberty $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --macro-lef $(foreach m,$(PNR_SRAMS),$(PNR_PLATFORM)/lef/$(m).lef) \
	  --output $@
	rm -f $(PNR_RESULTS)/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_WORK)/floorplan.mk
	$(PNR_MAKE) floorplan

place: floorplan
	$(PNR_MAKE) place

$(PNR_RESULTS)/3_place.def $(PNR_RESULTS)/3_place.v: place

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

PNR_CHECK = $(PNR_PYTHON) flow/check_floorplan.py --config flow/config.mk \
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
	  $(PNR_VIEWER) -no_splash -exit flow/picture.tcl
