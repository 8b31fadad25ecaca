# Part of the core constraints that make handoff copied for release 1.0, which source
# sign-off's helper. A timing tool without it stops at the source line.
# ncc_core, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port budgets, counted from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# events from and to the spine registers beside our pins
# The spine's registers sit on leaves balanced to the cores' mean at SS,
# and can see their clock some picoseconds after our own mean at SS and
# before it at FF. Our outputs to them hold for 20 ps past the mean edge,
# and our inputs from them take data up to 20 ps before it.
set_input_delay {*}$core_clock -max 350 [get_ports {ev_in_valid ev_in_data[*]}]
set_input_delay {*}$core_clock -min -20 [get_ports {ev_in_valid ev_in_data[*]}]
