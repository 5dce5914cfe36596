# ---------------------------------------------------------------------------
# synth.mk    Synthesis and equivalence commands
# ---------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# ---------------------------------------------------------------------------
# Synthesis with gatesyn
# ---------------------------------------------------------------------------

SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC_COPY   := $(SYNTH_DIR)/$(DESIGN_TOP).sdc

SYNTH_CELL_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACRO_LIBS := $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_CELL_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_MACRO_LEFS := $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Barred as in the platform, less the test-enable clock gate that the RTL uses
SYNTH_DONT_USE   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# Build period in ns: clk_comp less 0.25 of uncertainty, less the 5% late
# derate, less about 2.5% for layout
SYNTH_PERIOD     := 7.5

# Weight of power against area, which also turns on gating by enable
SYNTH_POWER_WEIGHT := 1

# The SDC sources the port budget helper from here
SIGNOFF_SDC_DIR  ?= /opt/signoff

SYNTH_INPUTS     := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_CELL_LIB) $(SYNTH_MACRO_LIBS) \
                    $(SYNTH_TECH_LEF) $(SYNTH_CELL_LEF) $(SYNTH_MACRO_LEFS)
SYNTH_SETTINGS   := $(DESIGN_TOP) $(THREADS) $(SYNTH_PERIOD) $(SYNTH_POWER_WEIGHT) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) \
                    $(SIGNOFF_SDC_DIR)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_NETLIST) $(SYNTH_SDC_COPY) $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	DESIGN_TOP='$(DESIGN_TOP)' \
	SYNTH_DIR='$(SYNTH_DIR)' \
	SYNTH_THREADS='$(THREADS)' \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_CELL_LIB='$(SYNTH_CELL_LIB)' \
	SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' \
	SYNTH_CELL_LEF='$(SYNTH_CELL_LEF)' \
	SYNTH_MACRO_LEFS='$(SYNTH_MACRO_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
	SYNTH_PERIOD='$(SYNTH_PERIOD)' \
	SYNTH_POWER_WEIGHT='$(SYNTH_POWER_WEIGHT)' \
	SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-2]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cp $(FUNC_SDC) $(SYNTH_SDC_COPY)
	cat $(SYNTH_DIR)/reports/cells.rpt

# ---------------------------------------------------------------------------
# Equivalence with eqcheck
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the resolved folder with its inputs one level below.
EQ_DIR       := $(BUILD)/eqcheck
EQ_REFERENCE := $(EQ_DIR)/reference/$(DESIGN_TOP).v
EQ_JOB       := tools/eqcheck/job.yaml
EQ_LIBERTY   := $(SYNTH_CELL_LIB) $(SYNTH_MACRO_LIBS)

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBERTY_LIST := [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQ_LIBERTY)))]

# Scan chains rewire scan_out, so it is compared on neither side
EQ_DROP_PORT := scan_out
EQ_DROP      := perl -0777 -pe 's/,\s*$(EQ_DROP_PORT)(?=\s*[,)])//; s/\boutput\s+(\[[0-9:]+\]\s*)?$(EQ_DROP_PORT)\s*;/wire $$1$(EQ_DROP_PORT);/'

$(EQ_DIR)/reference/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(EQ_LIBERTY),$(DESIGN_TOP) $(EQ_DROP_PORT))

$(EQ_REFERENCE): $(EQ_DIR)/reference/inputs.sha256
	rm -f $@ $@.boxes
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port $(EQ_DROP_PORT) \
	    --findings $(EQ_DIR)/reference/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/reference/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference/ref.log; exit 1; }

# One job: $(1) its name, $(2) the netlist under test
define eqcheck_job
$(EQ_DIR)/$(1)/inputs.sha256: FORCE | $(2) $(EQ_REFERENCE) $(SYNTH_NETLIST)
	$$(call content_stamp,$(2) $(EQ_REFERENCE) $(SYNTH_NETLIST) $(EQ_JOB) $(EQ_LIBERTY),$(THREADS))

$(EQ_DIR)/$(1)/passed: $(EQ_DIR)/$(1)/inputs.sha256
	rm -rf $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/passed
	mkdir -p $(EQ_DIR)/$(1)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(EQ_DIR)/$(1)/in/
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/$(1)/in/hints
	$$(EQ_DROP) $(2) > $(EQ_DIR)/$(1)/in/netlist.v
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
	    $(EQ_JOB) > $(EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(EQ_DIR)/$(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    tail -5 eqcheck.out; echo "eqcheck exit $$$$status"; test $$$$status -eq 0; }
	touch $$@
endef

$(eval $(call eqcheck_job,synth,$(SYNTH_NETLIST)))
$(eval $(call eqcheck_job,place,$(PLACE_NETLIST)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth equiv-synth equiv-place

synth: $(SYNTH_NETLIST)

equiv-synth: $(EQ_DIR)/synth/passed

equiv-place: $(EQ_DIR)/place/passed

clean::
	rm -rf $(SYNTH_DIR) $(EQ_DIR)
