# ============================================================================
# grouse_mle_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode high bypasses both reset synchronisers and disables every macro
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set request_inputs [get_ports req_* -filter "direction == input"]
set_input_delay  {*}$core_clock -max 3.9 $request_inputs
set_input_delay  {*}$core_clock -min 0.0 $request_inputs
set_output_delay {*}$core_clock -max 3.9 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports req_ready]

set_output_delay {*}$core_clock -max 3.5 [get_ports res_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports res_*]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 18.0 [get_ports ring_in*]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In test mode both resets bypass their synchronisers and reach every flop of
# their domain. The tester holds them inactive through shift, so the reset
# trees are bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# Reset release is not clocked by the tester, so no removal check
set_false_path -hold -from [get_ports rst_n]
# Ring reset tree, bounded by one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Reset release is not clocked by the tester, so no removal check
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Both mailboxes hold their data steady while a
# toggle crosses through a synchroniser, so the data wires only need to arrive
# within one shift period, whatever the phase of the two clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data and the acknowledge toggle, as above in the other direction
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The tester has 16 ns of
# the 40 ns shift period on each side of the block.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_clock -max 16.0 $clk_scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 16.0 $clk_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $clk_scan_outputs

set_input_delay  {*}$ring_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is high through each shift and falls for each capture, so it is
# timed like a scan input. It reaches the SE pin of every scan flop and the
# SCE pin of every clock gate in both domains.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_clock -max 16.0 $scan_enable
set_input_delay {*}$core_clock -min 0.0  $scan_enable
set_input_delay {*}$ring_clock -max 16.0 -add_delay $scan_enable
set_input_delay {*}$ring_clock -min 0.0  -add_delay $scan_enable
