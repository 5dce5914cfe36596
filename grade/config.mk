# ---------------------------------------------------------------------------
# config.mk    Layout settings of the 133 MHz grade
# ---------------------------------------------------------------------------

export DESIGN_NAME     = berm_sec
export DESIGN_NICKNAME = berm_sec
export PLATFORM        = ihp-sg13g2

# The grade's own hooks stand beside this file, and the shared ones in flow/
export GRADE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export BERM_ROOT  := $(abspath $(GRADE_FLOW)/..)
export BERM_FLOW  := $(BERM_ROOT)/flow

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

export SDC_FILE ?= $(BERM_ROOT)/constraints/berm_sec_133_func.sdc

SRAM_DIR      = $(PLATFORM_DIR)
SRAM_MASTERS  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# Both corners carry the macros' own views; the macros have no -40 C fast view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the synthesized netlist
-include $(WORK_HOME)/floorplan.mk

export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT_RATIO_TARGET = 1.6

# Core of the frozen netlist at 53%, which the grade keeps, so that the
# chip takes it in the place of 1.4
export CORE_OUTLINE = 2325.60 1455.30

export MAKE_TRACKS   = $(BERM_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(BERM_FLOW)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(BERM_FLOW)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Macros, keep-outs and power
# ---------------------------------------------------------------------------

# The stock halo variable is dropped after the floorplan, so the pin script
# reads its own copy
export MACRO_HALO          = 40
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(BERM_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(BERM_FLOW)/tapcell.tcl
export PDN_TCL             = $(BERM_FLOW)/pdn.tcl

# Share of the free core height given to the grid and ILC channel
export GRID_CHANNEL_SHARE  = 0.40

# Depth of the soft blockage in front of each macro pin edge, past the halo
export MACRO_PIN_CHANNEL   = 10

# u_coef stands this far below u_map1. Both macros carry NWell up to their
# facing edges, and the kit's NW.b1 rule asks 1.8 um between n-wells of
# different nets, which also clears the Metal2 spacing rules. At exactly
# 1.8 um the sign-off DRC keeps the facing n-wells of both black boxes
# without their taps and flags each macro's own n-well columns, so the gap
# is 3 um.
export MACRO_ABUT_SPACE    = 3.0

# Rows in front of each pin edge that hold the loads of A_DOUT
export READ_REGISTER_ROWS  = 3

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every signal pin is fixed at its place in the 1.4 abstract, so the pin
# placer finds none left to place
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export PRE_IO_PLACEMENT_TCL = $(GRADE_FLOW)/pins.tcl
export GRADE_PIN_LEF        = $(BERM_ROOT)/views/berm_sec.lef

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

export SCAN_CHAINS       = 8
export SCAN_SYNC_STAGE   = stage1
export SCAN_STRIP_WIDTH  = 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BERM_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(GRADE_FLOW)/sensor_release.tcl

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

# Timing-driven global placement strips buffers, the scan outputs' among them
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export HOLD_SLACK_MARGIN      = 0.1
export POST_DETAIL_PLACE_TCL  = $(BERM_FLOW)/place_repair.tcl
export PLACE_REPAIR_TNS       = 100
export PLACE_SETUP_MARGIN     = 0.0

# Repair keeps 20 % of each capacitance limit in hand, because extraction
# put the long A_DOUT nets of the first routed layout at least a third above
# the flow's own estimate
export CAP_MARGIN             = 20

# Tie cells are shared after repair_design, which gives every macro pin a
# tie of its own. The stock tie variables are dropped after the floorplan,
# so the hook reads its own list. A group stays inside a square of the span.
# At 20 um no group of the 16.8 um scan flops reached eight loads, and the
# cell ties rose from 1,100 to 1,800 for the same length of tie wire.
export POST_RESIZE_TCL        = $(BERM_FLOW)/ties.tcl
export TIE_CELLS              = sg13g2_tiehi sg13g2_tielo
export TIE_GROUP_FANOUT       = 8
export TIE_GROUP_SPAN         = 30

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Leaf clusters hold at most 8 sinks, the kit's fanout limit. Repeaters
# stand at most 260 um apart, which keeps the register tree 2.2 to 2.4 ns
# deep at the slow corner, enough for the macros' early branches to lead
# their read registers by 0.9 ns. Register clock pins aim at 0.16 ns of slew
# at the slow corner, inside the SDC's 0.3 ns rule on clock nets and the
# 150 ps that sign-off allows at the typical corner. The stock aim gave
# 80 ps edges from 4,500 tree cells.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 260
export CTS_MAX_SLEW           = 0.16
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -max_slew $(CTS_MAX_SLEW)

# Timing is repaired in the hook, after the SDC is read again on the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BERM_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(BERM_FLOW)/cts_repair.tcl
export BERM_SDC              := $(abspath $(SDC_FILE))

# Root gate cluster at the centre of the core, fabric side excluded
export CLOCK_ROOT_GATE        = u_clock.u_root_gate.u_cell
export CLOCK_CLUSTER_CELLS    = ^u_clock\.(?!u_fab)|^u_regs\.u_request_sync\.
export CLOCK_CLUSTER_REACH    = 60

# Early macro branches, each from its own copy of the unit gate on the
# root gate output, with a buffer at most every MACRO_CLOCK_STEP um
export MACRO_CLOCK_BUFFER     = sg13g2_buf_16
export MACRO_CLOCK_STEP       = 1100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(BERM_FLOW)/macro_antennas.tcl

# Spares go onto the block once the repairs of the global-route stage have
# added and moved their cells, and their tie nets get global routes there,
# so that the detailed router lays them with the rest. Planned ahead of
# those repairs, the spares of run G1 left repair cells at the spine's south
# end 206 um from the nearest group.
export POST_GLOBAL_ROUTE_TCL  = $(GRADE_FLOW)/global_route.tcl
export MACRO_DIODE_CELL       = sg13g2_antennanp
# Group centres are tried on an 8 um grid, and two groups of the greedy
# cover that one centre can serve are merged. The greedy cover alone took
# 763 to 769 cells on the repaired RTL's placements, over the count of
# section 16.3. With five copy bounds in the ILC, the 10 um grid planned 752
# cells (13 groups added for spread), and the 8 um grid 732 with every logic
# cell within 197.9 um of a complete group. Placed groups are held to 1.5 um
# inside the reach, since the hold repair after routing adds cells that the
# plan does not see.
export GRADE_SPARE_PLAN_ARGS  = --reach 200 --spread 20 --pin-channel 15 --edge 3 --grid 8 --merge-pairs \
                                --reach-margin 1.5 --fix-gates 20 \
                                --fix-flops 2 --fix-reach 450 --hot u_regs u_error u_metrics u_ilc u_ingress \
                                --hot-share 0.85
export GRADE_SPARE_COUNT_MIN  = 550
export GRADE_SPARE_COUNT_MAX  = 750

export PRE_DETAIL_ROUTE_TCL   = $(BERM_FLOW)/route_fill.tcl
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# Last hold repair, on the extracted routed wires
export POST_DETAIL_ROUTE_TCL  = $(BERM_FLOW)/route_hold.tcl
export ROUTE_HOLD_MARGIN      = 0.06

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

export NUM_CORES = 8
export OR_SEED   = 1
