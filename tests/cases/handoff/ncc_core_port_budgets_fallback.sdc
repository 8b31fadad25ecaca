# Head of the core port budgets that make handoff wrote for release 1.0, which count
# from the clock edge where the helper is missing.
# ncc_core port budgets (ps), taken from sdc/ncc_core.sdc

# Each budget counts from the mean clock arrival at the core's own registers. With the
# sign-off command's sdc.tcl loaded, at_mean_arrival picks the register nearest that mean;
# without it the delays count from the clock edge, and that arrival must be added.
if {[llength [info commands at_mean_arrival]]} {
    set core_clock [at_mean_arrival clk]
    set ring_clock [at_mean_arrival ring_clk]
} else {
    set core_clock {-clock clk}
    set ring_clock {-clock ring_clk}
}

# events from and to the spine registers beside our pins
set_input_delay {*}$core_clock -max 350 [get_ports {ev_in_valid ev_in_data[*]}]
set_input_delay {*}$core_clock -min -20 [get_ports {ev_in_valid ev_in_data[*]}]

# ready from the merge passes its row arbiter first
set_input_delay {*}$core_clock -max 600 [get_ports {ev_out_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {ev_out_ready}]
set_output_delay {*}$core_clock -max 450 [get_ports {ev_out_valid ev_out_data[*]}]
set_output_delay {*}$core_clock -min -20 [get_ports {ev_out_valid ev_out_data[*]}]
