# ncc_cluster 1.1: route the tie nets in the scratch layout, every released wire held

source [file join [file dirname [info script]] cluster_config.tcl]
source $repo/flow/cluster/cores.tcl
set_thread_count $threads
set started [clock milliseconds]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $core_lef
read_def [eco_file IN_DEF]
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend nets $net }
}
puts "Scratch layout: [llength $nets] nets to route"

# Routing
set_routing_layers -signal $signal_layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
global_route -congestion_report_file $reports/ties_congestion.rpt
detailed_route -output_drc $reports/ties_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
detailed_route -check_only -output_drc $reports/ties_check.rpt
set violations [router_violations $reports/ties_check.rpt]

write_def [eco_file OUT_DEF]

# Report
set file [open $reports/ties.rpt w]
puts $file "Tie nets routed in the scratch layout\n"
puts $file [format "%-16s %5s %10s" net pins "wire um"]
set total 0.0
foreach net $nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set total [expr {$total + [microns $length]}]
    puts $file [format "%-16s %5d %10.2f" [$net getName] [$net getITermCount] [microns $length]]
}
puts $file [format "\nNets routed: %d, %.1f um of wire" [llength $nets] $total]
puts $file "Router violations after the route: $violations"
puts $file [format "Run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $file
if {$violations != 0} { error "$violations router violations in the scratch layout" }
