# ---------------------------------------------------------------------------
# berm_sec_metal.toml    Sign-off configuration of release 1.4, the
#                        metal-only change on the routed 1.3 database
# ---------------------------------------------------------------------------

include  = "signoff/berm_sec.limits.toml"
design   = "build/metal/design.json"
patience = 3

# The layout after the change, and the patched copy's synthesis with the
# flag and register map 0x03
[vars]
layout = "build/final/berm_sec_metal"

[files]
synth = "build/metal/synth/berm_sec.v"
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

# The start is the 1.3 layout, rebuilt by the same run. Only Metal2 to
# Metal5 and their vias may change. The supply grid and the pins lie on
# TopMetal1 and TopMetal2, which carry no signal of 1.3.
[frozen]
start  = "build/final/berm_sec_spare.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.4 rewires 13 spare cells and 3 start pins on Metal2 to Metal5 and changes no cell, fill, port, pin or outline; the logic and the clock tree change by design and are not kept"

# ---------------------------------------------------------------------------
# Goals of the metal-only stage (specification, section 17.6)
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change table moves pins on 23 start nets (8 of them the tie nets of
# the two groups) and makes 13 new nets, 36 in all. The allowance is one
# more net for each of those, for wires that the router moves aside.
[[goal]]
figure = "nets_rerouted"
max    = 72

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Mutants that change only power, each caught by its power-intent assertion,
# planted in the 1.4 copy, as for releases 1.2 and 1.3
[[fault]]
patch = "eco/metal_faults/mutant14_hist_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/metal_faults/mutant18_grid_gate.patch"
fails = "bench"

[[fault]]
patch = "eco/metal_faults/mutant108_lane_zero.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Hand-off views, built by make handoff from the layout of 1.4
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/berm_sec.lef"
built     = "build/handoff/berm_sec.lef"

[[rebuilt]]
committed = "views/berm_sec_*.lib"
built     = "build/handoff/berm_sec_*.lib"

[[rebuilt]]
committed = "views/berm_sec_*.sdc"
built     = "build/handoff/berm_sec_*.sdc"
