# ncc_cluster routing: signals on M2 to M7, the H-tree on M6 and M7, then detailed routing

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
source $repo/flow/cluster/corners.tcl
set_thread_count $threads

set corners [list $setup_corner $hold_corner]
read_corner_views $corners
read_db [stage_file IN_DB $results/cts.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $sdc_file]
set_wire_values
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Global route
# Clock nets that reach no register or core pin (the trunk, the nodes and
# the tops of the spine's trees) take M6 and M7 only.
set_routing_layers -signal $signal_layers -clock $htree_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
report_corners $corners
report_htree $setup_corner

# Repair at global route
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
report_corners $corners

# Antennas
# The kit's LEF has no antenna rules, so the check is expected to find
# nothing; bridges would mend what it finds without new cells.
set antennas [check_antennas]
if {$antennas > 0} { repair_antennas -jumper_only }

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners $corners

# Hold after extraction
# The extracted wires took some 13 ps of hold from the global-route estimate
# on a few mesh inputs into the router's gated buffers, so hold is repaired
# once more on the extracted layout. Only the new cells are legalized, and
# the whole design is routed again: routing just the touched nets walled in
# the N mesh pins behind the wires that stayed.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed [list $inst [$inst getMaster]] }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Paths from the input ports get a wider margin: hold from every register
# and core is set aside for one more repair, then restored.
set launch_pins [concat [all_registers -clock_pins] [get_pins -quiet u_core_*/clk] [get_pins -quiet u_core_*/ring_clk]]
set_false_path -hold -from $launch_pins
repair_timing -hold -hold_margin $port_hold_margin
unset_path_exceptions -hold -from $launch_pins
set_dont_use $hold_cells
set placed [lmap item $placed {
    lassign $item inst master
    if {[$inst getMaster] ne $master} continue
    set inst
}]
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement
global_connect

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
global_route -congestion_report_file $results/route_congestion.rpt
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit
check_antennas

write_db [stage_file OUT_DB $results/route.odb]
write_def [stage_file OUT_DEF $results/route.def]

# Routed timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners $corners
report_htree $setup_corner
report_clock_skew -digits 1
report_design_area
run_flow_checks $unmatched
