# ncc_core ECO on the routed core at 1 GHz: repair on extracted parasitics, then routing of what changed

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
source $repo/flow/core_1ghz/figures.tcl
set_thread_count $threads

read_corner_views $timing_corners
read_db [stage_file IN_DB $results/route.odb]
set ::clock_tree_built 1
set_mode func
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
set_wire_values
set_dont_use $repair_dont_use
read_parasitics $results/route.spef
puts "Routed timing before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# Hold gets its margin back on the extracted wires, where routing took it.
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement
global_route -end_incremental

# Routing of the changes
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set route_faults [count_router_violations $results/eco_drc.rpt]
write_db [stage_file OUT_DB $results/eco.odb]
write_def [stage_file OUT_DEF $results/eco.def]
write_verilog [stage_file OUT_NETLIST $results/eco.v]

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/eco.spef
read_parasitics $results/eco.spef

# Reports
puts "Routed timing after the ECO, extracted:"
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_vt_share $slvt_share_limit
report_router_violations $route_faults
run_backend_checks $unmatched
