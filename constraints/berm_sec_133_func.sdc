# ---------------------------------------------------------------------------
# berm_sec_133_func.sdc    Functional mode of the 133 MHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_comp -period 7.5   [get_ports clk_comp]
create_clock -name clk_fab  -period 20.0  [get_ports clk_fab]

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

# test_mode is tied low on the board in functional operation. Holding it
# selects the reset synchronizers instead of the scan bypass.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low whenever the block runs functionally. Holding it closes the
# clock gates' test enables, selects functional data at every scan flop and
# frees the macro enables.
set_case_analysis 0 [get_ports scan_en]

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

# Sensor stream, clk_comp
set sensor_in  [get_ports {sns_valid sns_tag[*] sns_data[*]}]
set sensor_out [get_ports sns_ready]
set_input_delay  {*}$comp_clock -max 3.7 $sensor_in
set_input_delay  {*}$comp_clock -min 0.0 $sensor_in
set_output_delay {*}$comp_clock -max 3.7 $sensor_out
set_output_delay {*}$comp_clock -min 0.0 $sensor_out

# Sequencer strobes, clk_comp
set strobe_in [get_ports {seq_scan_start seq_scan_end}]
set_input_delay  {*}$comp_clock -max 3.3 $strobe_in
set_input_delay  {*}$comp_clock -min 0.0 $strobe_in

# Servo stream, clk_comp
set servo_out [get_ports {srv_valid srv_tag[*] srv_data[*]}]
set_output_delay {*}$comp_clock -max 4.2 $servo_out
set_output_delay {*}$comp_clock -min 0.0 $servo_out

# Feedforward, clk_comp
set feedforward_out [get_ports {ff_valid ff_data[*]}]
set_output_delay {*}$comp_clock -max 3.3 $feedforward_out
set_output_delay {*}$comp_clock -min 0.0 $feedforward_out

# Metrics stream, clk_comp
set metrics_in  [get_ports met_ready]
set metrics_out [get_ports {met_valid met_tag[*] met_data[*]}]
set_input_delay  {*}$comp_clock -max 4.6 $metrics_in
set_input_delay  {*}$comp_clock -min 0.0 $metrics_in
set_output_delay {*}$comp_clock -max 4.6 $metrics_out
set_output_delay {*}$comp_clock -min 0.0 $metrics_out

# AHB-Lite slave, clk_fab
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_clock -max 9.0 $ahb_in
set_input_delay  {*}$fab_clock -min 0.0 $ahb_in
set_output_delay {*}$fab_clock -max 8.0 $ahb_out
set_output_delay {*}$fab_clock -min 0.0 $ahb_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous and each is synchronized inside before its
# release reaches the logic. The assertion path is still bounded by one
# compute period, and its removal check is meaningless for an unclocked pin.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_comp_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_comp_n rst_fab_n}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The chains shift only with scan_en high, but scan_out follows the last flop
# of its chain in every mode. Chains 0 to 6 run on clk_comp and chain 7 on
# clk_fab, each port timed at a quarter of its clock period.
set chain_comp_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_comp_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set chain_fab_in   [get_ports scan_in[7]]
set chain_fab_out  [get_ports scan_out[7]]
set_input_delay  {*}$comp_clock -max 1.875 $chain_comp_in
set_input_delay  {*}$comp_clock -min 0.0   $chain_comp_in
set_output_delay {*}$comp_clock -max 1.875 $chain_comp_out
set_output_delay {*}$comp_clock -min 0.0   $chain_comp_out
set_input_delay  {*}$fab_clock  -max 5.0   $chain_fab_in
set_input_delay  {*}$fab_clock  -min 0.0   $chain_fab_in
set_output_delay {*}$fab_clock  -max 5.0   $chain_fab_out
set_output_delay {*}$fab_clock  -min 0.0   $chain_fab_out

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# clk_comp and clk_fab are asynchronous. Every crossing ends in a two-flop
# synchronizer or in holding registers qualified by one, so setup is bounded
# by one compute period to keep the skew between qualified bits small.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_comp] -to [get_clocks clk_fab]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_comp]

# Hold between asynchronous clocks has no fixed edge relation to check.
set_false_path -hold -from [get_clocks clk_comp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_comp]
