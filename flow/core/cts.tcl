# ncc_core clock trees, then setup and hold repair at SS and FF

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
set_thread_count $threads

read_corner_views $timing_corners
read_db [stage_file IN_DB $results/stitch.odb]
set_mode func
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use

# Port buffers
# Every port that switches gets a buffer of its own beside the pin.
buffer_ports
detailed_placement

# Trees
# The SRAM clock pins stay on clk while the tree is built: the tree builder
# gives each its own leaf on the register tree, balanced with the flops.
# Taking them off and hanging them on the nearest flop leaves afterwards put
# them 130 ps behind the flops, which cost 200 more hold buffers.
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
# Setup is repaired first, on the slow corner, and hold then at both
# corners of both modes. Setup repair keeps the buffers that it finds,
# because some of them are the only buffer at a port. The HB cells drive
# weakly, so slews are repaired once more behind them.
repair_design
repair_timing -setup -skip_buffer_removal
unset_dont_use $hold_cells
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
run_backend_checks $unmatched
