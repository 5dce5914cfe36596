# ---------------------------------------------------------------------------
# berm_sec_133.toml    Sign-off configuration of the 133 MHz grade
# ---------------------------------------------------------------------------

include  = "signoff/berm_sec_133.limits.toml"
design   = "build/grade/design.json"
patience = 3

# The grade's own layout and the synthesis of its copy, which is the 1.4
# copy with the grade's patches
[vars]
layout = "build/grade/final/berm_sec_133"

[files]
synth = "build/grade/synth/berm_sec.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/berm_sec_133_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/berm_sec_133_shift.sdc"]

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
# Pins and outline of 1.4
# ---------------------------------------------------------------------------

# The grade is placed and routed anew, so only what the chip sees of 1.4 is
# kept: the ports, the pins with their layers and shapes, their order and
# the outline
[frozen]
start  = "build/final/berm_sec_metal.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out anew at 7.5 ns in the outline of 1.4 and with its pins, so that the chip takes it in the place of 1.4; every cell, net and wire may change"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Mutants that change only power, each caught by its power-intent assertion,
# planted in the grade's copy, as for releases 1.2 to 1.4
[[fault]]
patch = "grade/faults/mutant14_hist_enable.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/mutant18_grid_gate.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/mutant108_lane_zero.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Hand-off views, written by make grade-views from the grade's layout
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/berm_sec_133/berm_sec.lef"
built     = "build/grade/handoff/berm_sec.lef"

[[rebuilt]]
committed = "views/berm_sec_133/berm_sec_*.lib"
built     = "build/grade/handoff/berm_sec_*.lib"

[[rebuilt]]
committed = "views/berm_sec_133/berm_sec_*.sdc"
built     = "build/grade/handoff/berm_sec_*.sdc"
