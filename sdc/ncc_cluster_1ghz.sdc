# ncc_cluster 1 GHz, functional mode (ps, fF)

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

# Scan shift is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# mesh links to the neighbouring routers
set mesh_inputs [get_ports {mesh_*_in_valid mesh_*_in_data[*] mesh_*_out_ready}]
set mesh_outputs [get_ports {mesh_*_out_valid mesh_*_out_data[*] mesh_*_in_ready}]
set_input_delay {*}$core_clock -max 530 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 530 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# configuration ring
set_input_delay {*}$ring_clock -max 2500 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# scan ports
# Chains 0 to 5 are the spine's, then eight for each core. The last of each
# group (5, 13, 21 .. 69) holds the ring_clk flops. Each scan port is timed on
# the clock of its own chain. Nothing samples the scan ports while scan_en is
# 0, so in this mode they are given only 50 ps outside the cluster; the
# shift mode holds them to its own budget.
set ring_chains {5 13 21 29 37 45 53 61 69}
set clk_chains {}
for {set chain 0} {$chain < 70} {incr chain} {
    if {$chain ni $ring_chains} { lappend clk_chains $chain }
}
set scan_inputs [get_ports [lmap chain $clk_chains { string cat scan_in\[ $chain \] }]]
set scan_outputs [get_ports [lmap chain $clk_chains { string cat scan_out\[ $chain \] }]]
set ring_scan_inputs [get_ports [lmap chain $ring_chains { string cat scan_in\[ $chain \] }]]
set ring_scan_outputs [get_ports [lmap chain $ring_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core_clock -max 50 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 50 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$ring_clock -max 50 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 50 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs

# reset pins
# Both resets are asynchronous at the pin and reach only the synchronizers
# of the spine and of each core, which release on a clock edge. The bound
# keeps the pin-to-clear delay within one core clock, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# spine ring node crossing
# The request and the held command, address and data go from ring_clk into
# clk, and the acknowledge, the read data and the clk-ready flag go back.
# The request and acknowledge pass two-flop synchronizers, and the held
# words are read only once the synchronized request or acknowledge has risen.
# Each path is bounded to one core clock so the words settle before use.
set ring_launch [get_cells {u_spine.u_ring_node.request* u_spine.u_ring_node.cross_*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]
set core_launch [get_cells {u_spine.u_ring_node.acknowledge* u_spine.u_ring_node.read_data* u_spine.u_ring_node.clk_ready*}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
