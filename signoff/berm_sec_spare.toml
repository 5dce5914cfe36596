# ---------------------------------------------------------------------------
# berm_sec_spare.toml    Sign-off configuration of release 1.3, the spare
#                        cells on the routed 1.2 database
# ---------------------------------------------------------------------------

include  = "signoff/berm_sec.limits.toml"
design   = "build/eco/design.json"
patience = 3

# The layout with the spares. The function is that of release 1.2, so its
# netlist is still the patched copy's synthesis.
[vars]
layout = "build/final/berm_sec_spare"

[files]
synth = "build/eco/synth/berm_sec.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/berm_sec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/berm_sec_shift.sdc"]

# ---------------------------------------------------------------------------
# Ports outside the interface budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "clk_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "rst_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "test_mode"
modes      = ["func"]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_comp_n"]
reason = "the compute reset is asserted asynchronously and released through two clk_comp flops"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
reason = "the fabric reset is asserted asynchronously and released through two clk_fab flops"

[[crossing]]
scheme = "reset"
from   = ["u_regs.comp_ready"]
reason = "the compute-ready flag clears two clk_fab flops at once and is released through them and two more"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_slave.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_slave.hold_addr", "u_regs.u_slave.hold_write", "u_regs.u_slave.hold_wdata"]
reason = "held stable while the request is high and copied when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
reason = "held stable while the acknowledge is high and taken when the synchronized acknowledge is seen"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ like SEQ and IDLE like BUSY, so only htrans[1] is read"

# ---------------------------------------------------------------------------
# Test logic added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------

# The start is the 1.2 layout, rebuilt by the same run. The spares and their
# ties are the only new cells. They drive nothing and take no start net, so
# every start cell and connection is kept. The check counts the spare flops
# as new registers and clock sinks, and the spare clock gates as new clock
# cells, although each has its clock pin tied low. Those two kinds of spare
# are excepted by name.
[frozen]
start  = "build/final/berm_sec_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.3 adds spare cells and their ties on free sites of the routed 1.2 database and changes no start cell, net, pin or outline; the spare flops and clock gates are excepted from logic and clock_tree because their clock, data, enable and reset pins are tied low and their outputs drive nothing"
except = ["spare_g*_sdfrbp_1_*", "spare_g*_slgcp_1_*"]

# ---------------------------------------------------------------------------
# Goals of the spare stage (specification, section 16.6)
# ---------------------------------------------------------------------------

# The plan has 729 cells (547 spares and 182 ties). The bound is the top of
# the planned 1.5 to 2% of the standard cells.
[[goal]]
figure = "cells_added"
max    = 750

# The plan has 182 tie nets. The rest of the bound is for start nets whose
# wires the router moves to reach the spares' pins, at most one for every
# three spare cells.
[[goal]]
figure = "nets_rerouted"
max    = 350

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Mutants that change only power, each caught by its power-intent assertion,
# planted in the patched copy, as for release 1.2
[[fault]]
patch = "eco/faults/mutant14_hist_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/mutant18_grid_gate.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/mutant108_lane_zero.patch"
fails = "bench"
