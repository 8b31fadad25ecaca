# Lines of the constraints that sign-off applied to ncc_cluster at SS in the functional mode, release layout
current_design ncc_cluster
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1.176000 [get_ports {clk}]
set_clock_uncertainty -setup 0.035000 clk
set_clock_uncertainty -hold 0.008000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 5.000000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 0.035000 ring_clk
set_clock_uncertainty -hold 0.008000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_spine.u_router.u_port_north.buffer_route[1][0]$_DFFE_PP_/CLK}] [get_ports {mesh_e_in_data[0]}]
set_input_delay 0.530000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_spine.u_router.u_port_north.buffer_route[1][0]$_DFFE_PP_/CLK}] [get_ports {mesh_e_in_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_spine.u_ring_node.cross_data[7]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 2.500000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_spine.u_ring_node.cross_data[7]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
