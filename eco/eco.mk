# ---------------------------------------------------------------------------
# eco.mk    Patched copy and layout of the release 1.2 ECO
# ---------------------------------------------------------------------------

ECO_DIR           = $(BUILD)/eco
ECO_SRC           = $(ECO_DIR)/src
ECO_PATCHES       = eco/rtl.patch eco/tb.patch
ECO_SOURCES_STAMP = $(ECO_SRC)/patched
ECO_RTL_FILES     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_DESIGN        = $(ECO_DIR)/design.json
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(DESIGN_TOP).v
ECO_CHAINS        = $(ECO_DIR)/chains.tsv
ECO_TARGET        = $(ECO_DIR)/target.v
ECO_FINAL         = $(BUILD)/final/$(DESIGN_TOP)_eco
ECO_BENCH_FILES   = $(ECO_SRC)/tb/berm_sec_model.sv $(ECO_SRC)/tb/berm_sec_tb.sv
CLOCK_ROOT_GATE  ?= u_clock.u_root_gate.u_cell

include tools/eco.mk

.PHONY: eco-sources eco-layout eco-final eco-bench eco-saturation

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The frozen RTL, testbench and cases are copied and patched in the build
# folder, and the copy gets a design file of its own that names its files
$(ECO_DIR)/stamps/sources.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/models/*) $(wildcard tests/cases/*) $(ECO_PATCHES) design.json,)

$(ECO_SOURCES_STAMP): $(ECO_DIR)/stamps/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(ECO_DESIGN)", "w"), indent=2)'
	touch $@

eco-sources: $(ECO_SOURCES_STAMP)

# The bench of the copy, run as tb/bench.mk runs the frozen one
eco-bench: $(ECO_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk bench BUILD=$(ECO_DIR) PDK_ROOT=$(PDK_ROOT)

# Counters at 0xFFFF take 65,535 frames, past the sign-off's time for a run,
# so the run is the ECO level's own check
eco-saturation: $(ECO_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bench.mk bench BUILD=$(ECO_DIR) PDK_ROOT=$(PDK_ROOT) \
	    BENCH_TESTS=saturation

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The start is the frozen layout, rebuilt first
eco-layout:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory eco-final

eco-final: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $(ECO_FINAL))
	for kind in def gds; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL).$$kind \
	    || cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL).$$kind; \
	done

clean::
	rm -rf $(ECO_DIR) $(ECO_FINAL).def $(ECO_FINAL).gds

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

ECO_PICTURE        ?= $(ECO_DIR)/eco_die.png
ECO_PICTURE_DETAIL ?= $(ECO_DIR)/eco_detail.png

.PHONY: picture-eco

picture-eco:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" PICTURE_DEF=$(ECO_FINAL).def \
	  PICTURE_CELLS=$(ECO_RESULTS)/7_eco_cells.txt PICTURE_PNG=$(ECO_PICTURE) \
	  PICTURE_DETAIL_PNG=$(ECO_PICTURE_DETAIL) $(PNR_VIEWER) -gui -no_splash -exit flow/picture_eco.tcl
