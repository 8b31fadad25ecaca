# ncc_core clock trees, then setup and hold repair at SS and FF, at 1 GHz

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
source $repo/flow/core_1ghz/figures.tcl
set_thread_count $threads

read_corner_views $timing_corners
read_db [stage_file IN_DB $results/stitch.odb]
set_mode func
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use

# Port buffers
buffer_ports
detailed_placement

# Trees
# The SRAM clock pins stay on clk, as at 850 MHz, so that the tree builder
# balances them with the flops.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# Port budgets behind the tree
set ::clock_tree_built 1
incr unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
estimate_parasitics -placement
puts "Timing behind the tree, before repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair
# SLVT logic cells are freed here. Setup is repaired to its margin first,
# on the slow corner, then hold at both corners of both modes.
unset_dont_use $slvt_cells
set_dont_use $repair_dont_use
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

write_db [stage_file OUT_DB $results/cts.odb]
write_def [stage_file OUT_DEF $results/cts.def]
write_verilog [stage_file OUT_NETLIST $results/cts.v]

# Reports
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_vt_share $slvt_share_limit
run_backend_checks $unmatched
