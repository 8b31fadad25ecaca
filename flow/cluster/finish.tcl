# ncc_cluster finish: fill, final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
source $repo/flow/cluster/corners.tcl
set_thread_count $threads

set corners [list $setup_corner $hold_corner]
read_corner_views $corners
read_db [stage_file IN_DB $results/route.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $sdc_file]
set_wire_values
set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_cells
global_connect
check_placement

write_db [stage_file OUT_DB $results/final.odb]
write_def [stage_file OUT_DEF $results/final.def]
write_verilog -remove_cells [concat $fill_cells $tap_cell] [stage_file OUT_NETLIST $results/final.v]

# Final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners $corners
report_htree $setup_corner
report_htree $hold_corner
report_clock_skew -digits 1
report_design_area
run_flow_checks $unmatched
