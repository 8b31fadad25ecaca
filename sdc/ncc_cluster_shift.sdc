# ncc_cluster, scan shift mode (ps, fF)

# clocks
# The tester drives both clocks at 100 MHz in phase, so they are timed
# together here and the ring chains need no crossing of their own.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
# Chains 0 to 5 are the spine's, then eight for each core. The last of each
# group (5, 13, 21 .. 69) holds the ring_clk flops. Each scan port is timed
# on the clock of its own chain.
set ring_chains {5 13 21 29 37 45 53 61 69}
set clk_chains {}
for {set chain 0} {$chain < 70} {incr chain} {
    if {$chain ni $ring_chains} { lappend clk_chains $chain }
}
set scan_inputs [get_ports [lmap chain $clk_chains { string cat scan_in\[ $chain \] }]]
set scan_outputs [get_ports [lmap chain $clk_chains { string cat scan_out\[ $chain \] }]]
set ring_scan_inputs [get_ports [lmap chain $ring_chains { string cat scan_in\[ $chain \] }]]
set ring_scan_outputs [get_ports [lmap chain $ring_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core_clock -max 5000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 5000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$ring_clock -max 5000 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs

# functional ports, held by the tester during shift
set mesh_inputs [get_ports {mesh_*_in_valid mesh_*_in_data[*] mesh_*_out_ready}]
set mesh_outputs [get_ports {mesh_*_out_valid mesh_*_out_data[*] mesh_*_in_ready}]
set_input_delay {*}$core_clock -max 2000 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 2000 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# spine ring node crossing
# The two clocks stay asynchronous while shifting, and the request and
# acknowledge still pass their two-flop synchronizers, so the crossing keeps
# the functional mode's bound, here one shift clock, and hold does not apply.
set ring_launch [get_cells {u_spine.u_ring_node.request* u_spine.u_ring_node.cross_*}]
set_max_delay 10000 -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set core_launch [get_cells {u_spine.u_ring_node.acknowledge* u_spine.u_ring_node.read_data* u_spine.u_ring_node.clk_ready*}]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
