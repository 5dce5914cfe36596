# ---------------------------------------------------------------------------
# handoff.mk    Views of the routed block for the chip
# ---------------------------------------------------------------------------

BUILD            ?= build
FLOW_HOME        ?= /opt/orfs/flow

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_RESULTS  ?= $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
HANDOFF_DB       ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF      ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS      ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics
VIEWS_DIR        ?= views
SIGNOFF_SDC_DIR  ?= /opt/signoff

include tools/handoff.mk

HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_PYTHON   ?= python3

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

# Cell and macro Liberty of each view. The macros have no -40 C view, so the
# fast one pairs their -55 C view with the cells' -40 C. Each corner's SPEF
# is named after the cells' corner.
HANDOFF_CORNERS      := slow typ fast
HANDOFF_CELLS_slow   := slow_1p08V_125C
HANDOFF_MACROS_slow  := slow_1p08V_125C
HANDOFF_CELLS_typ    := typ_1p20V_25C
HANDOFF_MACROS_typ   := typ_1p20V_25C
HANDOFF_CELLS_fast   := fast_1p32V_m40C
HANDOFF_MACROS_fast  := fast_1p32V_m55C

handoff_liberty = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
                  $(foreach macro,$(DESIGN_MACROS),$(HANDOFF_PLATFORM)/lib/$(macro)_$(HANDOFF_MACROS_$(1)).lib)
handoff_spef    = $(HANDOFF_SPEF_DIR)/$(HANDOFF_CELLS_$(1)).spef

HANDOFF_MODES        := func shift
HANDOFF_FUNC_SDC     ?= constraints/$(DESIGN_TOP)_func.sdc
HANDOFF_SHIFT_SDC    ?= constraints/$(DESIGN_TOP)_shift.sdc
handoff_mode_sdc     = $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC),$(HANDOFF_SHIFT_SDC))

# Port budgets are placed at a register near the mean clock arrival of the
# corner that is loaded. The mode SDCs are written at the slow corner, where
# setup binds. Sign-off picks its register anew at each corner, and the
# layout tool's copy of the helper may pick another one of the same arrival.
HANDOFF_SDC_CORNER   := slow

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

HANDOFF_LEF          = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST      = $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_PG_NETLIST   = $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v
HANDOFF_GDS_COPY     = $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LIBS         = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SDCS         = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_SPEFS        = $(HANDOFF_DIR)/spef/copied
HANDOFF_MODEL_SDC    = $(HANDOFF_WORK)/$(DESIGN_TOP)_func_model.sdc

# The views that are committed and compared at sign-off
HANDOFF_REVIEWED     = $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

HANDOFF_INPUTS       = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)) $(call handoff_liberty,$(corner))) \
                       $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode)))
HANDOFF_SCRIPTS      = tools/handoff.mk scripts/handoff/handoff.mk scripts/handoff/layout_views.tcl \
                       scripts/handoff/mode_sdc.tcl scripts/handoff/timing_model.tcl scripts/handoff/finish_view.py

# No view may hold the build folders or this checkout, and no SDC may call
# the port budget helper
HANDOFF_FORBID       = $(abspath $(HANDOFF_DIR)) $(realpath $(BUILD)) $(CURDIR)
HANDOFF_SDC_FORBID   = --forbid-text $(SIGNOFF_SDC_DIR) --forbid-line '^\s*source\b'
HANDOFF_COMMA       := ,

# $(1) tool output, $(2) view, $(3) comment mark, $(4) header text, $(5) more options
handoff_finish = $(HANDOFF_PYTHON) scripts/handoff/finish_view.py $(1) $(2) --comment '$(3)' \
                 --header '$(4)' --drop $(HANDOFF_TOOL_STAMPS) --forbid-text $(HANDOFF_FORBID) $(5)

# $(1) script, $(2) log, with the environment set ahead of the call
handoff_session = $(HANDOFF_TOOL_COMMAND) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-bad views

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The routed layout and the sign-off parasitics are read, never remade here,
# so a missing one stops the build with its name
$(HANDOFF_WORK)/inputs.sha256: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "make handoff: $$file is missing. The hand-off reads the routed layout and the sign-off parasitics, and makes neither."; exit 1; }; \
	done
	$(call content_stamp,$(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS),$(DESIGN_TOP) $(DESIGN_MACROS) $(HANDOFF_SDC_CORNER))

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) &: $(HANDOFF_WORK)/inputs.sha256
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_LEF=$(HANDOFF_WORK)/$(DESIGN_TOP).lef \
	HANDOFF_NETLIST=$(HANDOFF_WORK)/$(DESIGN_TOP).v \
	HANDOFF_PG_NETLIST=$(HANDOFF_WORK)/$(DESIGN_TOP)_pg.v \
	$(call handoff_session,scripts/handoff/layout_views.tcl,$(HANDOFF_WORK)/layout_views.log)
	$(call handoff_finish,$(HANDOFF_WORK)/$(DESIGN_TOP).lef,$(HANDOFF_LEF),#,Generated by make handoff with scripts/handoff/layout_views.tcl. Abstract of the routed $(DESIGN_TOP).)
	$(call handoff_finish,$(HANDOFF_WORK)/$(DESIGN_TOP).v,$(HANDOFF_NETLIST),//,Generated by make handoff with scripts/handoff/layout_views.tcl. Routed $(DESIGN_TOP) without fill$(HANDOFF_COMMA) decap$(HANDOFF_COMMA) tap or antenna cells.)
	$(call handoff_finish,$(HANDOFF_WORK)/$(DESIGN_TOP)_pg.v,$(HANDOFF_PG_NETLIST),//,Generated by make handoff with scripts/handoff/layout_views.tcl. Routed $(DESIGN_TOP) with every cell and the supplies.)

$(HANDOFF_GDS_COPY): $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_GDS) $@

$(HANDOFF_SPEFS): $(HANDOFF_WORK)/inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	for spef in $(HANDOFF_SPEF_DIR)/*.spef; do \
	  cp $$spef $(@D)/$(DESIGN_TOP)_$$(basename $$spef); \
	done
	cd $(@D) && ls *.spef > copied

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_WORK)/inputs.sha256
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBERTY='$(call handoff_liberty,$(HANDOFF_SDC_CORNER))' \
	HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_SDC_CORNER)) \
	HANDOFF_SDC=$(call handoff_mode_sdc,$*) \
	HANDOFF_OUT=$(HANDOFF_WORK)/$(DESIGN_TOP)_$*.sdc \
	$(call handoff_session,scripts/handoff/mode_sdc.tcl,$(HANDOFF_WORK)/$*_sdc.log)
	$(call handoff_finish,$(HANDOFF_WORK)/$(DESIGN_TOP)_$*.sdc,$@,#,Generated by make handoff with scripts/handoff/mode_sdc.tcl from $(call handoff_mode_sdc,$*) on the routed $(DESIGN_TOP).,$(HANDOFF_SDC_FORBID))

# write_timing_model can count the driving cell of the clock ports into
# every arc, where the top then adds its own drivers. The views are written
# from the functional SDC without its set_driving_cell lines.
$(HANDOFF_MODEL_SDC): $(HANDOFF_WORK)/inputs.sha256
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(call handoff_mode_sdc,func) > $@
	if grep -n 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; rm -f $@; exit 1; fi

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_MODEL_SDC)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBERTY='$(call handoff_liberty,$*)' \
	HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(call handoff_spef,$*) \
	HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	HANDOFF_LIBRARY=$(DESIGN_TOP)_$(HANDOFF_CELLS_$*) \
	HANDOFF_CELL=$(DESIGN_TOP) \
	HANDOFF_OUT=$(HANDOFF_WORK)/$(DESIGN_TOP)_$*.lib \
	$(call handoff_session,scripts/handoff/timing_model.tcl,$(HANDOFF_WORK)/$*_lib.log)
	$(call handoff_finish,$(HANDOFF_WORK)/$(DESIGN_TOP)_$*.lib,$@,/*,Generated by make handoff with scripts/handoff/timing_model.tcl. Routed $(DESIGN_TOP)$(HANDOFF_COMMA) func mode$(HANDOFF_COMMA) cells $(HANDOFF_CELLS_$*)$(HANDOFF_COMMA) macros $(HANDOFF_MACROS_$*).)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

HANDOFF_CHECK_LEF = $(HANDOFF_PYTHON) scripts/handoff/check_lef.py --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST)
HANDOFF_CHECK_LIB = $(HANDOFF_PYTHON) scripts/handoff/check_lib.py --netlist $(HANDOFF_NETLIST)

handoff: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_GDS_COPY) $(HANDOFF_SPEFS) \
         $(HANDOFF_LIBS) $(HANDOFF_SDCS)
	$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_LEF)
	$(HANDOFF_CHECK_LIB) --slow $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib --typ $(HANDOFF_DIR)/$(DESIGN_TOP)_typ.lib \
	    --fast $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) \
	    $(HANDOFF_GDS_COPY) $(HANDOFF_LIBS) $(HANDOFF_SDCS)) spef/*.spef > SHA256SUMS
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/spef

# Copies the rebuilt views into the folder that is committed
views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_REVIEWED) $(VIEWS_DIR)/

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

HANDOFF_BAD      = $(HANDOFF_DIR)/bad
HANDOFF_BAD_PIN ?= sns_valid

# $(1) what is wrong, $(2) check command, $(3) text that the check must print
define handoff_must_fail
	if $(2) > $(HANDOFF_BAD)/last.log 2>&1; then \
	  cat $(HANDOFF_BAD)/last.log; echo "The check passed $(1)"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/last.log
	if grep -qF '$(3)' $(HANDOFF_BAD)/last.log; then \
	  echo "The check failed $(1), as it must"; \
	else \
	  echo "The check failed, but not on $(1)"; exit 1; \
	fi
endef

handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	perl -pe 'if (/^  PIN $(HANDOFF_BAD_PIN)$$/ .. /^  END $(HANDOFF_BAD_PIN)$$/) { s/RECT\s+(\S+) (\S+) (\S+) (\S+)/sprintf("RECT  %s %.2f %s %.2f", $$1, $$2 + 20, $$3, $$4 + 20)/e }' \
	    $(HANDOFF_LEF) > $(HANDOFF_BAD)/moved_pin.lef
	$(call handoff_must_fail,a pin moved 20 um along its edge,$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BAD)/moved_pin.lef,pin $(HANDOFF_BAD_PIN) at)
	sed 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;/' $(HANDOFF_LEF) > $(HANDOFF_BAD)/topmetal2.lef
	$(call handoff_must_fail,an obstruction on TopMetal2,$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BAD)/topmetal2.lef,TopMetal2 is obstructed)
	$(call handoff_must_fail,the slow view in place of the fast one,$(HANDOFF_CHECK_LIB) --slow $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib \
	    --typ $(HANDOFF_DIR)/$(DESIGN_TOP)_typ.lib --fast $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib,is not below slow)
	sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib > $(HANDOFF_BAD)/renamed_port.lib
	$(call handoff_must_fail,a renamed port,$(HANDOFF_CHECK_LIB) --slow $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib \
	    --typ $(HANDOFF_DIR)/$(DESIGN_TOP)_typ.lib --fast $(HANDOFF_BAD)/renamed_port.lib,port scan_en of the netlist is missing)

clean::
	rm -rf $(HANDOFF_DIR)
