# ncc_core, scan shift mode (ps, fF)

# clocks
# The tester drives both clocks at 100 MHz in phase, so they are timed
# together here and the ring chain needs no crossing of its own.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# delays carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift runs with scan_en high and both resets released by the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scan chains, half the shift period each way
# Chain 7 holds the ring_clk flops and the other seven the clk flops.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 5000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$ring_clock -max 5000 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 5000 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[7]]

# functional ports, held by the tester during shift
set_input_delay {*}$core_clock -max 2000 [get_ports {ev_in_valid ev_in_data[*] ev_out_ready mir_rx_valid mir_rx_data[*] mir_tx_credit[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ev_in_valid ev_in_data[*] ev_out_ready mir_rx_valid mir_rx_data[*] mir_tx_credit[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {ev_in_ready ev_out_valid ev_out_data[*] mir_tx_valid mir_tx_data[*] mir_rx_credit[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {ev_in_ready ev_out_valid ev_out_data[*] mir_tx_valid mir_tx_data[*] mir_rx_credit[*]}]
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# ring node crossing
# The two clocks stay asynchronous while shifting, and the request and
# acknowledge still pass their two-flop synchronizers, so the crossing keeps
# the functional mode's bound, here one shift clock, and hold does not apply.
set ring_launch [get_cells {u_ring_node.request* u_ring_node.cross_*}]
set_max_delay 10000 -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set core_launch [get_cells {u_ring_node.acknowledge* u_ring_node.read_data* u_ring_node.clk_ready*}]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
