# Routing of the nets that the ECO changed, on the routed 1.0 core, then
# repair of what the change broke and routing of that

source [file join [file dirname [info script]] .. core config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/core/figures.tcl
source $repo/flow/eco1/eco.tcl

read_corner_views $timing_corners
read_db [stage_file IN_DB ""]
set ::clock_tree_built 1
set_mode func
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
incr unmatched [add_shift_mode]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]
load_base_names
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Nets without wires
# The earlier stages took the wires off every net whose pins changed. Each
# such net is disconnected from one pin and connected again inside the
# incremental session, so that global routing routes it anew.
proc open_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        lappend found $net
    }
    return $found
}

proc touch {nets} {
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}

# The router may stop with DRT-1231 (a pin without an access point) on nets
# that the ECO did not touch. Those nets lose their wires too and the route
# is run again. A route that ends with violations is run again as well,
# since a further call goes on from its wires.
proc route_changes {report} {
    global route_iterations
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1} message]} {
            set faults [count_router_violations $report]
            if {[lindex $faults 0] == 0 || $attempt == 3} { return $faults }
            puts "Router violations after call $attempt: $faults; routing again from these wires"
            continue
        }
        if {![string match *DRT-1231* $message]} { error $message }
        set dropped 0
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} { set net [[$inst findITerm $pin_name] getNet] }
            }
            if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                drop_wire $net
                incr dropped
            }
        }
        puts "Router stopped with DRT-1231 (attempt $attempt); wires taken off $dropped nets: $message"
        if {$dropped == 0} { error "DRT-1231 names no net or pin that could be routed anew: $message" }
        global_route -start_incremental
        touch [open_nets]
        global_route -end_incremental
    }
    error "router still stops with DRT-1231 after 3 attempts"
}

# Global routes of the changed nets
# The 1.0 global route already crowded some gcells beyond their capacity,
# and the router cleared them. The ECO's routes may not crowd more gcells,
# nor any of them harder, than the 1.0 global route did; anything beyond
# that stops the stage before detailed routing.
proc congestion_figures {report} {
    set count 0
    set worst 0
    set touched 0
    if {[file exists $report]} {
        foreach entry [lrange [split [string map {"violation type:" \x01} [read_file $report]] \x01] 1 end] {
            incr count
            if {[regexp {congestion:(\d+)} $entry -> over] && $over > $worst} { set worst $over }
            if {[regexp "net:($::eco_prefix|u_regs)" $entry]} { incr touched }
        }
    }
    list $count $worst $touched
}

proc check_congestion {report} {
    lassign [congestion_figures [stage_file BASE_CONGESTION ""]] base_count base_worst
    lassign [congestion_figures $report] count worst touched
    puts "Global route congestion: $count gcells over capacity ($touched with new nets), worst by $worst tracks; 1.0 global route: $base_count gcells, worst by $base_worst tracks"
    if {$count > $base_count || $worst > $base_worst} { error "global route crowds more than the 1.0 route did, see $report" }
}

proc read_file {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

set rerouted [lmap net [open_nets] { $net getName }]
file delete -force $results/route_congestion.rpt
global_route -start_incremental -congestion_report_file $results/route_congestion.rpt
touch [open_nets]
global_route -end_incremental
check_congestion $results/route_congestion.rpt
puts "Nets with new global routes: [llength $rerouted]"
set route_faults [route_changes $results/route_drc.rpt]
puts "Nets routed anew: [llength $rerouted]"

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/route.spef
read_parasitics $results/route.spef
puts "Routed timing before repair, extracted:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# Only new cells and nets may change. Nets whose pins the repair changed and
# cells that it moved lose their wires, and are routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before {}
foreach net [$block getNets] {
    if {![is_base_net $net] || [$net getSigType] eq "SIGNAL"} { dict set before [$net getName] [net_pins $net] }
}
set places {}
foreach inst [$block getInsts] {
    if {![is_base_inst $inst]} { dict set places [$inst getName] [$inst getLocation] }
}
hold_base 1
set locked [lock_base]
global_route -start_incremental
repair_timing -setup -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement
hold_base 0
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [net_pins $net]} {
        drop_wire $net
        lappend rerouted $name
        incr changed
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { drop_wire $net; lappend rerouted [$net getName] }
        }
    }
}
touch [open_nets]
global_route -end_incremental
check_congestion $results/route_congestion.rpt
unlock $locked
puts "Nets changed by repair: $changed"
set repair_faults [route_changes $results/route_repair_drc.rpt]
prefix_new_objects {}
set rerouted [lsort -unique [lmap name $rerouted { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]]
write_lines [eco_file nets_rerouted.txt] [concat [list "# generated by flow/eco1/route.tcl" "Nets routed anew: [llength $rerouted]"] $rerouted]

check_placement
write_db [stage_file OUT_DB $results/route.odb]
write_def [stage_file OUT_DEF $results/route.def]
write_verilog [stage_file OUT_NETLIST $results/route.v]

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/route.spef
read_parasitics $results/route.spef
puts "Routed timing after repair, extracted:"
report_clock_figures $timing_corners $insertion_budget
report_timing_figures
report_hold_cells $hold_share_limit
report_router_violations $repair_faults
run_backend_checks $unmatched
