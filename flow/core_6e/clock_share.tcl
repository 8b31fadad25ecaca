# ncc_core clock share: the latest flop or SRAM clock pin at SS against the core's share

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
source $repo/flow/core_6e/figures.tcl
set_thread_count $threads

# One corner only, so that no other corner's delays reach the figure.
set corner [lindex $timing_corners 0]
set share [stage_file CLOCK_SHARE $clock_share]
read_corner_views [list $corner]
read_db [stage_file IN_DB $results/final.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
set_wire_values

# Parasitics
# The routed core is read with its extraction, the tree's trial on the
# placement with estimated wires.
set spef [stage_file SPEF ""]
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}

report_clock_figures [list $corner] $share
check_clock_share $corner $share
check_constraint_queries $unmatched
finish_checks
