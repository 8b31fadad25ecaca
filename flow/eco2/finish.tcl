# Release 1.2 finish of the core

source [file join [file dirname [info script]] .. core config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl

read_corner_views $timing_corners
read_db [stage_file IN_DB ""]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Wiring
# The database keeps all that the DEF does not carry (dont_touch, the order
# of ports and cells), so the routed wiring goes into it rather than the
# DEF being read anew. A released neighbour's old wiring goes first.
proc find_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    return $layer
}

set encoder [odb::dbWireEncoder]
set net NULL
set wired 0
set in [open [stage_file WIRING ""]]
foreach line [split [string trim [read $in]] "\n"] {
    set words [lassign $line kind]
    switch -- $kind {
        net {
            if {$net ne "NULL"} { $encoder end }
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} { error "no net [lindex $words 0]" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $encoder begin [odb::dbWire_create $net]
            incr wired
        }
        path { $encoder newPath [find_layer [lindex $words 0]] ROUTED }
        point { $encoder addPoint {*}$words }
        via {
            set via [$tech findVia [lindex $words 0]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia [lindex $words 0]]
                if {$via eq "NULL"} { error "via [lindex $words 0] is in neither the technology nor the layout" }
                $encoder addVia $via
            }
        }
        rect { $encoder addRect {*}$words }
        default { error "unknown wiring line: $line" }
    }
}
if {$net ne "NULL"} { $encoder end }
close $in
puts "Nets wired from the route: $wired"

set ::clock_tree_built 1
set_mode func
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
set_wire_values

# Checks over the whole core
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
set drc_report [stage_file DRC_REPORT ""]
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} { error "no router report $drc_report" }
set route_faults [count_router_violations $drc_report]

write_db [stage_file OUT_DB ""]
write_def [stage_file OUT_DEF ""]
write_verilog [stage_file OUT_NETLIST ""]

# Parasitics
set spef [stage_file OUT_SPEF ""]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_parasitics $spef

# Reports
puts "Final timing, extracted:"
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_router_violations $route_faults
run_backend_checks $unmatched
