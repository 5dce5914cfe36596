# ---------------------------------------------------------------------------
# grade.mk    Release 2.0: the 133 MHz grade of the 1.4 block
# ---------------------------------------------------------------------------

GRADE_NAME          = $(DESIGN_TOP)_133
GRADE_DIR           = $(BUILD)/grade
GRADE_SRC           = $(GRADE_DIR)/src
GRADE_PATCHES       = $(wildcard grade/rtl.patch) grade/tb.patch
GRADE_SOURCES_STAMP = $(GRADE_SRC)/patched
GRADE_RTL_FILES     = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_DESIGN        = $(GRADE_DIR)/design.json
GRADE_SDC           = constraints/$(GRADE_NAME)_func.sdc
GRADE_SHIFT_SDC     = constraints/$(GRADE_NAME)_shift.sdc
GRADE_BENCH_FILES   = $(GRADE_SRC)/tb/berm_sec_model.sv $(GRADE_SRC)/tb/berm_sec_tb.sv
GRADE_BENCH_TESTS   = strobe_edges strobe_order copy_swap copy_chain fab_reset_read abort_grid span_idle span_wait

# The sign-off allows twelve runs, so the grade's runs for its repairs go
# into the runs of 1.4 that test the same logic, each from its own reset
GRADE_BENCH_MORE    = arrival:span_idle,span_wait reset_fab:fab_reset_read limits:copy_chain errors:abort_grid \
                      strobes:strobe_edges,strobe_order ilc:copy_swap
GRADE_RESULTS       = $(GRADE_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
GRADE_FINAL         = $(GRADE_DIR)/final/$(GRADE_NAME)

# Compute clock of the grade, and the synthesis target below it: 0.25 ns of
# uncertainty, the 5% late derate and about 2.5% for layout, as for 1.1
GRADE_PERIOD        = 7.5
GRADE_SYNTH_PERIOD  = 6.75

# Every stage of the grade runs in its own build folder with its own
# netlist, constraints and layout settings
GRADE_HOOKS         = grade/config.mk grade/pins.tcl grade/sensor_registers.tcl grade/sensor_release.tcl grade/global_route.tcl grade/spares.tcl \
                      flow/config.mk views/berm_sec.lef scripts/spares/plan.py
GRADE_MAKE          = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL_FILES='$(GRADE_RTL_FILES)' \
                      FUNC_SDC=$(GRADE_SDC) SYNTH_PERIOD=$(GRADE_SYNTH_PERIOD) \
                      PNR_CONFIG=grade/config.mk PNR_SDC=$(GRADE_SDC) PNR_FINAL_NAME=$(GRADE_NAME) \
                      PNR_EXTRA_INPUTS='$(GRADE_HOOKS)'

.PHONY: grade-sources grade-synth grade-equiv-synth grade-place grade-equiv-place grade-layout \
        grade-check-floorplan grade-check-placed grade-early grade-bench grade-tb-compare grade-scan-shift

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# The 1.4 copy, made as for 1.4, with the grade's patches on top. Its design
# file names the grade's clock and constraints, so that the sign-off runs
# the bench at 7.5 ns.
$(GRADE_DIR)/stamps/sources.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/models/*) $(wildcard tests/cases/*) \
	    $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) design.json,$(METAL_BENCH_TEST) $(GRADE_BENCH_MORE) $(GRADE_PERIOD) $(GRADE_SDC))

$(GRADE_SOURCES_STAMP): $(GRADE_DIR)/stamps/sources.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb tests $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json; d = json.load(open("design.json")); \
	  d["files"] = ["$(GRADE_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(GRADE_SRC)/" + f for f in d["bench"]["files"]]; \
	  more = dict(item.split(":") for item in "$(GRADE_BENCH_MORE)".split()); \
	  d["bench"]["plusargs"] = [p + (" +more=" + more[p[6:]] if p[6:] in more else "") \
	                            for p in d["bench"]["plusargs"]] + ["+test=$(METAL_BENCH_TEST)"]; \
	  clock = [c for c in d["clocks"] if c["port"] == "clk_comp"][0]; \
	  clock["period_ns"] = clock["target_ns"] = $(GRADE_PERIOD); \
	  d["flow"] = {"config": "grade/config.mk", "sdc": ["$(GRADE_SDC)"]}; \
	  json.dump(d, open("$(GRADE_DESIGN)", "w"), indent=2)'
	touch $@

grade-sources: $(GRADE_SOURCES_STAMP)

# The bench of the copy at the grade's clock
grade-bench: $(GRADE_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench BUILD=$(GRADE_DIR) PDK_ROOT=$(PDK_ROOT) \
	    BENCH_TESTS='$(BENCH_TESTS) $(METAL_BENCH_TEST) $(GRADE_BENCH_TESTS)' BENCH_PERIOD=$(GRADE_PERIOD)

# The grade's testbench patch must leave the 1.4 runs at 8.333 ns as they
# were: the 1.4 copy and the grade's copy run every 1.4 run there and the run
# at 0xFFFF, each in a fresh folder, and the logs are compared with their run
# times blanked
GRADE_TB_COMPARE = $(GRADE_DIR)/compare
GRADE_TB_RUNS    = $(BENCH_TESTS) $(METAL_BENCH_TEST) saturation

grade-tb-compare: $(GRADE_SOURCES_STAMP) $(METAL_SOURCES_STAMP)
	rm -rf $(GRADE_TB_COMPARE)/1.4/bench/*.log $(GRADE_TB_COMPARE)/grade/bench/*.log
	-$(MAKE) --no-print-directory -f $(METAL_SRC)/tb/bench.mk bench BUILD=$(GRADE_TB_COMPARE)/1.4 \
	    PDK_ROOT=$(PDK_ROOT) BENCH_TESTS='$(GRADE_TB_RUNS)' BENCH_PERIOD=8.333
	-$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench BUILD=$(GRADE_TB_COMPARE)/grade \
	    PDK_ROOT=$(PDK_ROOT) BENCH_TESTS='$(GRADE_TB_RUNS)' BENCH_PERIOD=8.333
	bash grade/compare_bench.sh $(GRADE_TB_COMPARE)/1.4/bench $(GRADE_TB_COMPARE)/grade/bench

# ---------------------------------------------------------------------------
# Synthesis and equivalence
# ---------------------------------------------------------------------------

grade-synth: $(GRADE_SOURCES_STAMP)
	$(GRADE_MAKE) synth

grade-equiv-synth: grade-synth
	$(GRADE_MAKE) equiv-synth

grade-equiv-place: grade-place
	$(GRADE_MAKE) equiv-place

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-layout: grade-synth
	$(GRADE_MAKE) layout

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan check-floorplan-bad

grade-check-placed: grade-place
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --only placement,macros,grid \
	    -D layout=$(GRADE_RESULTS)/3_place --out $(BUILD)/signoff/$(GRADE_NAME).placed

grade-scan-shift: grade-place
	$(GRADE_MAKE) scan-shift scan-shift-bad

grade-early: grade-place
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --early $(GRADE_RESULTS)/3_place.def \
	    --out $(BUILD)/signoff/$(GRADE_NAME).early

clean::
	rm -rf $(GRADE_DIR)

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

.PHONY: grade-faults

# The 1.2 mutants on the paths of the grade's copy, as its configuration
# plants them
grade-faults:
	mkdir -p grade/faults
	for patch in eco/faults/*.patch; do \
	  { echo "Generated by make grade-faults from $$patch, on the paths of the grade's copy."; \
	    sed 's#build/eco/src/#build/grade/src/#g' $$patch; } > grade/faults/$$(basename $$patch); \
	done

# ---------------------------------------------------------------------------
# Own checks of the grade
# ---------------------------------------------------------------------------

.PHONY: grade-spares grade-saturation grade-pins grade-pins-bad grade-views

# Standard-cell budgets in mW: 1.4's scanning and stepping power of run M6
# scaled by 8.333 / 7.5 with 5% on top, and idle at the limit of section 10
GRADE_POWER_BUDGETS = scanning=9.98 stepping=6.57 idle=1.171

# The spares against the plan that the grade's flow made before routing
grade-spares: SPARE_CHECK_POWER = $(BUILD)/power-grade
grade-spares: SPARE_PLAN = $(GRADE_RESULTS)/spare_plan.tsv
grade-spares:
	$(SPARE_CHECK) --def $(GRADE_FINAL).def --out $(GRADE_DIR)/spares

# The 1.4 bench's run at 0xFFFF, which holds the counters of 1.2 and the
# flag of 1.4 there, on the grade's copy at its clock
grade-saturation: $(GRADE_SOURCES_STAMP)
	$(MAKE) --no-print-directory -f $(GRADE_SRC)/tb/bench.mk bench BUILD=$(GRADE_DIR) PDK_ROOT=$(PDK_ROOT) \
	    BENCH_TESTS=saturation BENCH_PERIOD=$(GRADE_PERIOD)

# Pins and outline of the grade's abstract against the 1.4 abstract
GRADE_PINS_CHECK = python3 scripts/handoff/compare_pins.py --reference views/berm_sec.lef

grade-pins:
	$(GRADE_PINS_CHECK) --lef $(GRADE_DIR)/handoff/berm_sec.lef --out $(GRADE_DIR)/pins.txt

# One pin moved by one track must fail the comparison
grade-pins-bad:
	mkdir -p $(GRADE_DIR)/pins-bad
	perl -pe 'if (/^  PIN sns_valid$$/ .. /^  END sns_valid$$/) { s/RECT\s+(\S+) (\S+) (\S+) (\S+)/sprintf("RECT  %s %.2f %s %.2f", $$1, $$2 + 0.42, $$3, $$4 + 0.42)/e }' \
	    views/berm_sec.lef > $(GRADE_DIR)/pins-bad/moved_pin.lef
	if $(GRADE_PINS_CHECK) --lef $(GRADE_DIR)/pins-bad/moved_pin.lef --out $(GRADE_DIR)/pins-bad/pins.txt; then \
	  echo "compare_pins.py passed a moved pin"; exit 1; \
	fi
	grep -q 'sns_valid' $(GRADE_DIR)/pins-bad/pins.txt
	echo "compare_pins.py failed the moved pin, as it must"

# The committed views of the grade
grade-views:
	$(MAKE) --no-print-directory views HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_FUNC_SDC=$(GRADE_SDC) \
	    HANDOFF_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	    HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_SPEF_DIR=$(BUILD)/signoff/$(GRADE_NAME).parasitics/parasitics \
	    VIEWS_DIR=views/$(GRADE_NAME)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

.PHONY: grade-picture

# The routed grade, written to the reports of its layout
grade-picture:
	$(GRADE_MAKE) picture-route

# ---------------------------------------------------------------------------
# Proof of the strobe flags
# ---------------------------------------------------------------------------

# berm_clock of the grade's copy against a reference queue of port edges
# (grade/formal/strobe_flags_proof.sv), by k-induction. The bad target
# proves two broken copies, which must fail: one that shows both flags at
# once (order lost) and one that clears a flag a cycle after the take (the
# fault of 1.4).
GRADE_FORMAL       = $(GRADE_DIR)/formal
GRADE_FORMAL_FILES = grade/formal/strobe_flags.sby grade/formal/strobe_flags_proof.sv grade/formal/cells.sv \
                     $(GRADE_SRC)/rtl/berm_sync.sv $(GRADE_SRC)/rtl/berm_clock_gate.sv $(GRADE_SRC)/rtl/berm_clock.sv
GRADE_FORMAL_ORDER = s/assign strobe_start = start_flag & ~end_first;/assign strobe_start = start_flag;/
GRADE_FORMAL_LATE  = s/assign ingress_edge = root_enable & enable_ingress;/logic edge_late; always_ff @(posedge clk_comp) edge_late <= root_enable \& enable_ingress; assign ingress_edge = edge_late;/

# $(1): folder, $(2): sed edit of berm_clock.sv or empty
define grade_formal_copy
rm -rf $(1)
mkdir -p $(1)
cp $(GRADE_FORMAL_FILES) $(1)/
$(if $(2),sed -i -e '$(2)' $(1)/berm_clock.sv && ! cmp -s $(1)/berm_clock.sv $(GRADE_SRC)/rtl/berm_clock.sv)
endef

.PHONY: grade-strobe-proof grade-strobe-proof-bad

grade-strobe-proof: $(GRADE_SOURCES_STAMP)
	$(call grade_formal_copy,$(GRADE_FORMAL)/proof,)
	cd $(GRADE_FORMAL)/proof && sby -f strobe_flags.sby > sby.log 2>&1; echo "sby exit $$?" >> sby.log
	grep -E 'summary|DONE' $(GRADE_FORMAL)/proof/sby.log
	grep -q '^sby exit 0$$' $(GRADE_FORMAL)/proof/sby.log
	grep -q 'successful proof by k-induction' $(GRADE_FORMAL)/proof/sby.log
	@echo "strobe flags: proved"

grade-strobe-proof-bad: $(GRADE_SOURCES_STAMP)
	$(call grade_formal_copy,$(GRADE_FORMAL)/order,$(GRADE_FORMAL_ORDER))
	$(call grade_formal_copy,$(GRADE_FORMAL)/late,$(GRADE_FORMAL_LATE))
	for copy in order late; do \
	  (cd $(GRADE_FORMAL)/$$copy && sby -f strobe_flags.sby > sby.log 2>&1; echo "sby exit $$?" >> sby.log); \
	  grep -E 'failed assertion|DONE' $(GRADE_FORMAL)/$$copy/sby.log; \
	  if grep -q '^sby exit 2$$' $(GRADE_FORMAL)/$$copy/sby.log && \
	     grep -q 'Status returned by engine for basecase: FAIL' $(GRADE_FORMAL)/$$copy/sby.log; then \
	    echo "strobe flags, $$copy copy: a counterexample from reset, as it must"; \
	  else \
	    echo "strobe flags, $$copy copy: no counterexample from reset"; exit 1; \
	  fi; \
	done
