# ncc_core global placement, timing-driven, then the spare sets, before the scan chains

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/common/reports.tcl
source $repo/flow/core_1ghz/spares.tcl
set_thread_count $threads

read_views
read_db [stage_file IN_DB $results/scan_swap.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use

# scan_en stays one net through placement. The stitch stage builds its tree
# by location and stops on an inverter in it, which the placer's buffering
# can leave there.
set scan_en [[ord::get_db_block] findNet scan_en]
$scan_en setDoNotTouch 1
global_placement -timing_driven -density $place_density

# Wires from the third engine column to the pin strip run some 120 um, and
# left unbuffered they reached 385 ps of slew on the partner-bound word's
# multiplexer (-62.5 ps at SS against the -59 ps target), so long wires are
# buffered here rather than at the tree.
repair_design
$scan_en setDoNotTouch 0

# Spares
set points [spare_row_points]
set spares [add_spare_sets [spare_sites $points $spare_sets]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement
hold_spares $spares
write_spare_map $results/spares.txt $spares $points

write_db [stage_file OUT_DB $results/place.odb]
write_def [stage_file OUT_DEF $results/place.def]

report_placement $setup_corner $setup_wns_target $results/place_paths.rpt
run_flow_checks $unmatched
