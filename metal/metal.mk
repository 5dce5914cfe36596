# ---------------------------------------------------------------------------
# metal.mk    Release 1.4: a metal-only change on the routed 1.3 layout
# ---------------------------------------------------------------------------

METAL_DIR           = $(BUILD)/metal
METAL_SRC           = $(METAL_DIR)/src
METAL_PATCHES       = eco/metal_rtl.patch eco/metal_tb.patch
METAL_SOURCES_STAMP = $(METAL_SRC)/patched
METAL_RTL_FILES     = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
METAL_DESIGN        = $(METAL_DIR)/design.json
METAL_SYNTH_NETLIST = $(METAL_DIR)/synth/$(DESIGN_TOP).v
METAL_FINAL         = $(BUILD)/final/$(DESIGN_TOP)_metal
METAL_BENCH_FILES   = $(METAL_SRC)/tb/berm_sec_model.sv $(METAL_SRC)/tb/berm_sec_tb.sv
METAL_CHANGE        = flow/metal_change.tsv

# The run of the patched bench that checks the flag, added to the runs of 1.2
METAL_BENCH_TEST    = err_sat_seen

include tools/metal.mk

.PHONY: metal-sources metal-synth metal-bench metal-saturation

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The frozen RTL, testbench and cases are copied, the 1.2 patches applied and
# then those of 1.4. The copy gets a design file of its own.
$(METAL_DIR)/stamps/sources.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/models/*) $(wildcard tests/cases/*) $(ECO_PATCHES) $(METAL_PATCHES) design.json,$(METAL_BENCH_TEST))

$(METAL_SOURCES_STAMP): $(METAL_DIR)/stamps/sources.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb tests $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	python3 -c 'import json; d = json.load(open("design.json")); \
	  d["files"] = ["$(METAL_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(METAL_SRC)/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"].append("+test=$(METAL_BENCH_TEST)"); \
	  json.dump(d, open("$(METAL_DESIGN)", "w"), indent=2)'
	touch $@

metal-sources: $(METAL_SOURCES_STAMP)

# The bench of the copy, run as tb/bench.mk runs the frozen one
metal-bench: $(METAL_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(METAL_SRC)/tb/bench.mk bench BUILD=$(METAL_DIR) PDK_ROOT=$(PDK_ROOT) \
	    BENCH_TESTS='$(BENCH_TESTS) $(METAL_BENCH_TEST)'

# The counter at 0xFFFF takes 65,535 frames, past the sign-off's time for a
# run, so the flag at a saturated count is the 1.4 level's own check
metal-saturation: $(METAL_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(METAL_SRC)/tb/bench.mk bench BUILD=$(METAL_DIR) PDK_ROOT=$(PDK_ROOT) \
	    BENCH_TESTS=saturation

# ---------------------------------------------------------------------------
# Synthesis of the patched copy, with the rule and settings of the frozen
# design
# ---------------------------------------------------------------------------

$(METAL_SYNTH_NETLIST): $(METAL_SOURCES_STAMP) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_DIR) RTL_FILES='$(METAL_RTL_FILES)'

metal-synth: $(METAL_SYNTH_NETLIST)

clean::
	rm -rf $(METAL_DIR)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

.PHONY: metal-layout metal-final

# The start is the 1.3 layout, rebuilt with 1.1 and 1.2 first. The stage
# reads only the change table, but the level's sign-off and own checks read
# the patched copy and its synthesis, so both are made here too.
metal-layout:
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory metal-synth
	$(MAKE) --no-print-directory metal-final

metal-final: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(dir $(METAL_FINAL))
	for kind in def gds; do \
	  cmp -s $(METAL_RESULTS)/6_final.$$kind $(METAL_FINAL).$$kind \
	    || cp $(METAL_RESULTS)/6_final.$$kind $(METAL_FINAL).$$kind; \
	done

clean::
	rm -rf $(METAL_FINAL).def $(METAL_FINAL).gds

# ---------------------------------------------------------------------------
# Rebuilt start DEFs
# ---------------------------------------------------------------------------

# The DEFs of the release runs of 1.1 (R9), 1.2 (E2) and 1.3 (S4). Every
# rebuild must give them exactly, or the later levels rest on other starts.
RELEASE_DEFS     = runs/release_defs.md5
RELEASE_DEFS_BAD = $(METAL_DIR)/release-defs-bad

.PHONY: release-defs release-defs-bad

release-defs:
	grep -v '^#' $(RELEASE_DEFS) | sed 's# build/final/# $(BUILD)/final/#' | md5sum --strict -c -

# One coordinate of the rebuilt 1.3 DEF moved by one unit must fail
release-defs-bad:
	rm -rf $(RELEASE_DEFS_BAD)
	mkdir -p $(RELEASE_DEFS_BAD)
	perl -pe 's/^(\s*- spare_g00_inv_1_0 sg13g2_inv_1 \+ \S+ \( )(\d+)/$$1 . ($$2 + 1)/e' \
	    $(BUILD)/final/$(DESIGN_TOP)_spare.def > $(RELEASE_DEFS_BAD)/$(DESIGN_TOP)_spare.def
	! cmp -s $(BUILD)/final/$(DESIGN_TOP)_spare.def $(RELEASE_DEFS_BAD)/$(DESIGN_TOP)_spare.def \
	  || { echo "the changed DEF equals the rebuilt one"; exit 1; }
	if grep '_spare.def' $(RELEASE_DEFS) | sed 's# build/final/# $(RELEASE_DEFS_BAD)/#' | md5sum --strict -c - ; then \
	  echo "the comparison passed a changed DEF"; exit 1; \
	fi
	echo "the comparison failed the changed DEF, as it must"

# ---------------------------------------------------------------------------
# Own checks of the change
# ---------------------------------------------------------------------------

.PHONY: metal-change metal-spares metal-spares-repeat metal-paths metal-paths-bad metal-faults

METAL_CHANGE_LEFS = $(SPARE_CHECK_LEFS)

# Distances and fan-outs of the change on the 1.3 layout
metal-change: $(SPARE_FINAL).def
	python3 scripts/metal/change_report.py --def $(SPARE_FINAL).def --lef $(METAL_CHANGE_LEFS) \
	    --table $(METAL_CHANGE) --out $(METAL_DIR)/change.tsv

# The spares check on the 1.4 layout: used spares by kind and group, the
# rules for the others, and the reach of the complete groups left
metal-spares: SPARE_CHECK_POWER = $(BUILD)/power-metal
metal-spares:
	$(SPARE_CHECK) --change $(METAL_CHANGE) --def $(METAL_FINAL).def --out $(METAL_DIR)/spares

# Two runs of the check under different string hashes must write the same
# summary, since a set's order once reached its used-spare counts
metal-spares-repeat: SPARE_CHECK_POWER = $(BUILD)/power-metal
metal-spares-repeat:
	mkdir -p $(METAL_DIR)/spares-repeat
	for seed in 1 2; do \
	  PYTHONHASHSEED=$$seed $(SPARE_CHECK) --change $(METAL_CHANGE) --def $(METAL_FINAL).def \
	      --out $(METAL_DIR)/spares-repeat/$$seed > $(METAL_DIR)/spares-repeat-$$seed.log 2>&1 || exit 1; \
	done
	cmp $(METAL_DIR)/spares-repeat/1/summary.json $(METAL_DIR)/spares-repeat/2/summary.json
	echo "two runs of the spares check wrote the same summary"

# Setup at the slow corner and hold at the fast one, with the sign-off's
# extraction, for every path through an output of a used spare or a moved
# start pin
METAL_PATHS_DIR    = $(METAL_DIR)/paths
METAL_PATHS_SPEF   = $(BUILD)/signoff/$(DESIGN_TOP)_metal.parasitics/parasitics
METAL_HOLD_MARGIN ?= 0.030
METAL_LIB_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
METAL_LIB_SLOW     = $(METAL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach macro,$(DESIGN_MACROS),$(METAL_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
METAL_LIB_FAST     = $(METAL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(foreach macro,$(DESIGN_MACROS),$(METAL_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)

$(eval $(call metal_paths_corner,$(METAL_PATHS_DIR)/setup,max,$(METAL_LIB_SLOW),$(METAL_PATHS_SPEF)/slow_1p08V_125C.spef,$(FUNC_SDC)))
$(eval $(call metal_paths_corner,$(METAL_PATHS_DIR)/hold,min,$(METAL_LIB_FAST),$(METAL_PATHS_SPEF)/fast_1p32V_m40C.spef,$(FUNC_SDC)))
$(eval $(call metal_paths_corner,$(METAL_PATHS_DIR)/hold-shift,min,$(METAL_LIB_FAST),$(METAL_PATHS_SPEF)/fast_1p32V_m40C.spef,$(SHIFT_SDC)))

# A pin fails with a slack under its bound, or with no path unless case
# analysis holds it or it is listed below for that mode. The shift mode
# declares no hold check from the reset ports, which drive the flag's reset
# there.
METAL_UNTIMED_hold-shift = spare_g37_sdfrbp_1_0/RESET_B
METAL_PATHS_JUDGE = awk -F'\t' -v bound=$(2) -v untimed='$(METAL_UNTIMED_$(3))' \
                      'BEGIN { split(untimed, list, " "); for (i in list) allowed[list[i]] = 1 } \
                       NR > 1 { n++; if ($$2 ~ /^constant_/) next; \
                                if ($$2 == "unconstrained" ? !($$1 in allowed) : $$2 + 0 < bound) { bad++; print "  " $$0 } } \
                       END { printf "%s: %d pins, %d failed at %s ns\n", FILENAME, n, bad, bound; exit (n == 0 || bad > 0) }' $(1)

metal-paths: $(METAL_PATHS_DIR)/setup/slack.tsv $(METAL_PATHS_DIR)/hold/slack.tsv $(METAL_PATHS_DIR)/hold-shift/slack.tsv
	for side in setup hold hold-shift; do echo "$$side"; column -t -s "$$(printf '\t')" $(METAL_PATHS_DIR)/$$side/slack.tsv; done
	status=0; \
	$(call METAL_PATHS_JUDGE,$(METAL_PATHS_DIR)/setup/slack.tsv,0,setup) || status=1; \
	$(call METAL_PATHS_JUDGE,$(METAL_PATHS_DIR)/hold/slack.tsv,$(METAL_HOLD_MARGIN),hold) || status=1; \
	$(call METAL_PATHS_JUDGE,$(METAL_PATHS_DIR)/hold-shift/slack.tsv,$(METAL_HOLD_MARGIN),hold-shift) || status=1; \
	exit $$status

# The judgement must fail a bound that no path meets
metal-paths-bad:
	if $(call METAL_PATHS_JUDGE,$(METAL_PATHS_DIR)/hold/slack.tsv,9.0,hold); then \
	  echo "the path check passed a hold bound of 9 ns"; exit 1; \
	fi
	echo "the path check failed a hold bound of 9 ns, as it must"

# The 1.2 mutants on the paths of the 1.4 copy, as the 1.4 configuration
# plants them
metal-faults:
	for patch in eco/faults/*.patch; do \
	  { echo "Generated by make metal-faults from $$patch, on the paths of the 1.4 copy."; \
	    sed 's#build/eco/src/#build/metal/src/#g' $$patch; } > eco/metal_faults/$$(basename $$patch); \
	done

# ---------------------------------------------------------------------------
# Picture and hand-off views
# ---------------------------------------------------------------------------

.PHONY: picture-metal metal-views

METAL_PICTURE        ?= $(METAL_DIR)/metal_die.png
METAL_PICTURE_DETAIL ?= $(METAL_DIR)/metal_detail.png

picture-metal:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" PICTURE_DEF=$(METAL_FINAL).def \
	  PICTURE_CHANGE=$(abspath $(METAL_CHANGE)) PICTURE_PNG=$(METAL_PICTURE) \
	  PICTURE_DETAIL_PNG=$(METAL_PICTURE_DETAIL) $(PNR_VIEWER) -gui -no_splash -exit flow/picture_metal.tcl

# The committed views are those of 1.4
metal-views:
	$(MAKE) --no-print-directory views HANDOFF_RESULTS=$(METAL_RESULTS) \
	    HANDOFF_SPEF_DIR=$(METAL_PATHS_SPEF)

# ---------------------------------------------------------------------------
# Masks changed
# ---------------------------------------------------------------------------

.PHONY: metal-masks metal-masks-bad

# Flattened, layer by layer, over the whole die: about half an hour on one
# core, so it runs once on a release's GDS and not in make signoff
METAL_MASK_ARGS = --top $(DESIGN_TOP) --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
                  --allowed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

metal-masks:
	python3 scripts/metal/mask_diff.py --before $(SPARE_FINAL).gds --after $(METAL_FINAL).gds \
	    $(METAL_MASK_ARGS) --out $(METAL_DIR)/masks.json

# The spares of 1.3 changed front-end masks of 1.2, which the comparison
# must fail, here in a window around group g37
metal-masks-bad:
	if python3 scripts/metal/mask_diff.py --before $(ECO_FINAL).gds --after $(SPARE_FINAL).gds \
	    $(METAL_MASK_ARGS) --box 1220 830 1290 910 --out $(METAL_DIR)/masks-bad.json; then \
	  echo "the mask comparison passed front-end changes"; exit 1; \
	fi
	echo "the mask comparison failed front-end changes, as it must"
