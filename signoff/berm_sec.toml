# ---------------------------------------------------------------------------
# berm_sec.toml    Sign-off configuration of the block
# ---------------------------------------------------------------------------

include  = "signoff/berm_sec.limits.toml"
design   = "design.json"
patience = 3

# The layout under test; CI points it at the placed DEF
[vars]
layout = "build/final/berm_sec"

[files]
synth = "build/synth/berm_sec.v"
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
# Faults
# ---------------------------------------------------------------------------

# Mutants that change only power, each caught by its power-intent assertion
[[fault]]
patch = "tests/faults/mutant14_hist_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant18_grid_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant108_lane_zero.patch"
fails = "bench"

# The hand-off views are those of the release 1.2 ECO, so they are compared
# by signoff/berm_sec_eco.toml
