# ---------------------------------------------------------------------------
# berm_sec_133_shift.sdc    Scan shift mode of the 133 MHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Both clocks come from the tester at the 25 MHz shift rate
create_clock -name clk_comp -period 40.0 [get_ports clk_comp]
create_clock -name clk_fab  -period 40.0 [get_ports clk_fab]

# The flow and sign-off set clock_tree_built once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_comp]
set_clock_uncertainty -setup 0.50 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_comp clk_fab}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# The tester holds test_mode high for the whole scan session. It bypasses the
# reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high for every shift cycle. It opens every clock gate through
# its test enable, selects the scan input of every scan flop and holds the
# macro enables low.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drive, load and design rules
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_transition 2.5 [current_design]

# Clock nets are held to 0.3 ns at every corner, so that the register clock
# pins stay well inside the 150 ps that sign-off allows at the typical corner
# and the slowest stage, the root gate's output, still fits.
set_max_transition 0.3 -clock_path [all_clocks]

# The kit's Liberty gives every output a default fanout limit of 8, and the
# sign-off checks apply it to clock nets as well. Stating it here keeps
# repair and the clock tree's clusters to the same rule.
set_max_fanout     8   [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set comp_clock [at_mean_arrival clk_comp]
set fab_clock  [at_mean_arrival clk_fab]

# A quarter of the 40 ns period on every port
set tester_budget 10.0

# Scan chains 0 to 6 run on clk_comp and chain 7 on clk_fab
set chain_comp_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_comp_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set chain_fab_in   [get_ports scan_in[7]]
set chain_fab_out  [get_ports scan_out[7]]

# Compute side ports, clk_comp
set comp_in  [get_ports {sns_valid sns_tag[*] sns_data[*] seq_scan_start seq_scan_end met_ready}]
set comp_out [get_ports {sns_ready srv_valid srv_tag[*] srv_data[*] ff_valid ff_data[*] met_valid met_tag[*] met_data[*]}]
set_input_delay  {*}$comp_clock -max $tester_budget [concat $comp_in $chain_comp_in]
set_input_delay  {*}$comp_clock -min 0.0            [concat $comp_in $chain_comp_in]
set_output_delay {*}$comp_clock -max $tester_budget [concat $comp_out $chain_comp_out]
set_output_delay {*}$comp_clock -min 0.0            [concat $comp_out $chain_comp_out]

# Fabric side ports, clk_fab
set fab_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fab_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_clock -max $tester_budget [concat $fab_in $chain_fab_in]
set_input_delay  {*}$fab_clock -min 0.0            [concat $fab_in $chain_fab_in]
set_output_delay {*}$fab_clock -max $tester_budget [concat $fab_out $chain_fab_out]
set_output_delay {*}$fab_clock -min 0.0            [concat $fab_out $chain_fab_out]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The resets stay asynchronous in shift. They are held inactive while the
# chains shift, and their assertion path is bounded as in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_comp_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_comp_n rst_fab_n}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Chains never cross between the clocks, so the only paths between them are
# the functional crossings, which scan_en deselects. They keep the same
# one-period bound as in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_comp] -to [get_clocks clk_fab]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_comp]

# Hold between the two tester clocks has no fixed edge relation to check.
set_false_path -hold -from [get_clocks clk_comp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_comp]
