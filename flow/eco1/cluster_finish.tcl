# ncc_cluster 1.1 finish: the patched DEF read back, checked and written as the final layout

source [file join [file dirname [info script]] cluster_config.tcl]
source $repo/flow/cluster/cores.tcl
set_thread_count $threads
set started [clock milliseconds]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $core_lef
read_def [eco_file IN_DEF]
set block [ord::get_db_block]

# Spares and ties stay as placed; the DEF keeps no dont_touch.
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name] || [string match ${spare_fill_prefix}* $name]} continue
    $inst setDoNotTouch 1
    incr spares
}
set tie_nets 0
foreach net [$block getNets] {
    if {![string match ${spare_prefix}* [$net getName]]} continue
    $net setDoNotTouch 1
    incr tie_nets
}

# Supplies and checks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_check.rpt
set violations [router_violations $reports/final_check.rpt]

write_db [eco_file OUT_DB]
write_def [eco_file OUT_DEF]
write_verilog -remove_cells [concat $fill_cells $tap_cell] [eco_file OUT_NETLIST]

set file [open $reports/finish.rpt w]
puts $file "Final layout of ncc_cluster 1.1\n"
puts $file "Spare and tie cells: $spares, tie nets: $tie_nets"
puts $file "Router violations on the final layout: $violations"
puts $file [format "Run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $file
if {$violations != 0} { error "$violations router violations on the final layout" }
