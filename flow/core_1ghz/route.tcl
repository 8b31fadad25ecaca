# ncc_core routing on M1 to M5, then extraction and timing at SS and FF, at 1 GHz

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
source $repo/flow/core_1ghz/figures.tcl
set_thread_count $threads

read_corner_views $timing_corners
read_db [stage_file IN_DB $results/cts.odb]
set ::clock_tree_built 1
set_mode func
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
set_wire_values
set_dont_use $repair_dont_use

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Timing on global routes, before repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Timing on global routes, after repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The kit's technology LEF has no antenna rules, so this stays at zero
# unless the rules change.
set antenna_faults [check_antennas]
if {$antenna_faults > 0} { repair_antennas -jumper_only }

# Detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set route_faults [count_router_violations $results/route_drc.rpt]
check_placement
write_db [stage_file OUT_DB $results/route.odb]
write_def [stage_file OUT_DEF $results/route.def]
write_verilog [stage_file OUT_NETLIST $results/route.v]

# Parasitics
# The kit has one set of extraction rules, read for both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/route.spef
read_parasitics $results/route.spef

# Reports
puts "Routed timing, extracted:"
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_vt_share $slvt_share_limit
puts "Antenna violations: $antenna_faults"
report_router_violations $route_faults
run_backend_checks $unmatched
