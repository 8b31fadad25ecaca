# ncc_core views for the cluster from the routed core: timing model of one corner, and the abstract

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
set_thread_count $threads

# Corner
# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses in the cluster.
set corner [stage_file VIEW_CORNER $setup_corner]
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} { error "no view role for corner $corner" }
set role [dict get $roles $corner]
set view_dir $results/views
file mkdir $view_dir

read_views $corner
read_db [stage_file IN_DB $results/final.odb]
read_spef [stage_file SPEF $results/final.spef]

# Constraints
# The views are timed without set_driving_cell, since the model would count
# the clock port's driver into every arc and the cluster drives the pins
# itself. They leave out set_timing_derate too: the cluster puts its own 5%
# on each whole arc, which would count the core's derate twice.
set original [open $sdc_file]
set lines [split [read $original] "\n"]
close $original
set view_sdc $view_dir/${design}_$role.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wire_values

report_clock_latency -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
write_timing_model -library_name ${design}_$role -cell_name $design \
    [stage_file OUT_LIB $view_dir/${design}_$role.lib]

# Abstract
# Each layer that the core uses, M1 to M5, is closed over the whole core,
# since the cluster crosses the core on M6 and up only. The signal pins lie
# on the west edge and the supply pins are the M5 straps.
set lef_file [stage_file OUT_LEF ""]
if {$lef_file ne ""} { write_abstract_lef -bloat_occupied_layers $lef_file }
