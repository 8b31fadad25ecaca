# ncc_core finish: fillers, supplies, final layout and netlist, extraction

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
set_thread_count $threads

read_corner_views $timing_corners
read_db [stage_file IN_DB $results/eco.odb]
set ::clock_tree_built 1
set_mode func
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
set_wire_values

# Fillers
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route -check_only -output_drc $results/final_drc.rpt
set route_faults [count_router_violations $results/final_drc.rpt]

write_db [stage_file OUT_DB $results/final.odb]
write_def [stage_file OUT_DEF $results/final.def]
write_verilog [stage_file OUT_NETLIST $results/final.v]

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_parasitics $results/final.spef

# Reports
puts "Final timing, extracted:"
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_router_violations $route_faults
run_backend_checks $unmatched
