# ncc_cluster 2.0 port buffers, placed ahead of the clock tree stage

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/cluster/cores.tcl
set_thread_count $threads

read_views
read_liberty $core_lib
read_db [stage_file IN_DB $results/spares.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]

# Port buffers
# Hold repair after the tree put its cells on the wire from a mesh pin to
# its buffer, where they delay every load of the port (136 ps ahead of the
# north output's clock gates once). The wire from each pin to its own buffer
# is held, so that hold cells go behind the buffer onto the loads that need
# them.
buffer_ports -buffer_cell $port_buffer

# An input that placement had already repeated keeps its repeaters, and
# buffer_ports leaves it alone: rst_n met a core's reset pin and two
# repeaters with no buffer of its own. Such an input gets its buffer at the
# pin here.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk ring_clk}} continue
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} continue
    }
    set name [regsub -all {[][]} [$port getName] _]
    set box [$port getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name \
        -net_name ${name}_buffered -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    puts "Port buffer added at [$port getName]"
}

set held 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getName] in {clk ring_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] != 1} continue
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} continue
    $net setDoNotTouch 1
    set_dont_touch [$cell getName]
    incr held
}
puts "Port buffers: $held ports held with their own buffer"

detailed_placement
check_placement
global_connect
write_db [stage_file OUT_DB $results/ports.odb]
write_def [stage_file OUT_DEF $results/ports.def]
run_flow_checks $unmatched
