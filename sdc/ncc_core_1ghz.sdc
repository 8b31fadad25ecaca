# ncc_core 1 GHz, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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

# Scan shift is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# events from and to the spine registers beside our pins
# The spine keeps the shares that it had at 850 MHz, because its own
# flop-to-pin and pin-to-flop delays do not shrink with the period, and the
# core gets what is left of the 965 ps. The spine's registers sit on leaves
# balanced to the cores' mean at SS, and can see their clock some
# picoseconds after our own mean at SS and before it at FF. Our outputs to
# them hold for 20 ps past the mean edge, and our inputs from them take data
# up to 20 ps before it.
set_input_delay {*}$core_clock -max 350 [get_ports {ev_in_valid ev_in_data[*]}]
set_input_delay {*}$core_clock -min -20 [get_ports {ev_in_valid ev_in_data[*]}]

# Ready from the merge passes its row arbiter first, which reached our pins
# up to 611 ps after the mean edge in the first 1 GHz clusters. Behind the
# pin only the output register's load enable and the queue's pop remain,
# since the counters take the event from a register, so 335 ps serve.
set_input_delay {*}$core_clock -max 630 [get_ports ev_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ev_out_ready]

set_output_delay {*}$core_clock -max 450 [get_ports {ev_out_valid ev_out_data[*]}]
set_output_delay {*}$core_clock -min -20 [get_ports {ev_out_valid ev_out_data[*]}]
set_output_delay {*}$core_clock -max 800 [get_ports ev_in_ready]
set_output_delay {*}$core_clock -min -20 [get_ports ev_in_ready]

# mirror link to the partner core across the spine
# 60 ps of wire, repeater and skew, and half of the other 940 ps for each
# partner, so 470 + 60 ps each way.
set_input_delay {*}$core_clock -max 530 [get_ports {mir_rx_valid mir_rx_data[*] mir_tx_credit[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {mir_rx_valid mir_rx_data[*] mir_tx_credit[*]}]
set_output_delay {*}$core_clock -max 530 [get_ports {mir_tx_valid mir_tx_data[*] mir_rx_credit[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {mir_tx_valid mir_tx_data[*] mir_rx_credit[*]}]

# configuration ring
set_input_delay {*}$ring_clock -max 3000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# scan ports
# Chain 7 holds the ring_clk flops and the other seven the clk flops, so
# each scan port is timed on the clock of its own chain.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 200 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 200 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$ring_clock -max 2500 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 2500 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[7]]

# reset pins
# Both resets are asynchronous at the pin and only reach the clear pins of
# their synchronizers, which release on a clock edge. The bound keeps the
# pin-to-clear delay within one core clock, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring node crossing
# The request and the held command, address and data go from ring_clk into
# clk, and the acknowledge, the read data and the clk-ready flag go back.
# The request and acknowledge pass two-flop synchronizers, and the held
# words are read only once the synchronized request or acknowledge has risen.
# Each path is bounded to one core clock so the words settle before use.
set ring_launch [get_cells {u_ring_node.request* u_ring_node.cross_*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set core_launch [get_cells {u_ring_node.acknowledge* u_ring_node.read_data* u_ring_node.clk_ready*}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
