# ncc_cluster global placement, timing-driven, before the spine's scan chains

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/common/reports.tcl
source $repo/flow/cluster/cores.tcl
set_thread_count $threads

read_views
read_liberty $core_lib
read_db [stage_file IN_DB $results/scan_swap.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use

global_placement -timing_driven -density $place_density
detailed_placement
check_placement
write_db [stage_file OUT_DB $results/place.odb]
write_def [stage_file OUT_DEF $results/place.def]

report_placement $setup_corner $setup_wns_target $results/place_paths.rpt
report_endpoint_groups
check_core_slots
run_flow_checks $unmatched
