# ncc_cluster 3.0 scan chains: the spine's stitched by location, the cores' passed through

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/scan.tcl
source $repo/flow/common/chains.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/common/reports.tcl
source $repo/flow/cluster/cores.tcl
set_thread_count $threads

read_views
read_liberty $core_lib
read_db [stage_file IN_DB $results/place.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]

# Spine flops by clock
set synchronizers [find_synchronizers $async_inputs]
set by_domain [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict lappend by_domain [clock_domain $inst] $inst }
}
dict for {domain flops} $by_domain { puts "Scan flops on $domain: [llength $flops]" }
foreach domain [dict keys $by_domain] {
    if {$domain ni {clk ring_clk}} { error "scan flops on unexpected clock $domain" }
}

# Chain split
# The ring_clk flops take their own chain. The spine is tall and narrow, so
# the clk flops are cut into bands of equal count from south to north.
set chains [dict create $ring_chain [dict get $by_domain ring_clk]]
set clk_flops [lsort -real -index 1 [lmap flop [dict get $by_domain clk] { list $flop [lindex [location $flop] 1] }]]
set clk_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / $clk_chains))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set band [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [lmap item $band { lindex $item 0 }]
}

# Spine chains
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [dict get $chains $chain]
    if {[llength $flops] > $scan_chain_limit} {
        error "chain $chain has [llength $flops] flops, over $scan_chain_limit"
    }

    # Chain end
    # The last flop drives scan_out, so it must take no crossing. The flop
    # nearest the tail that takes none moves to the end. In the wider
    # cluster the tail of chain 0 fell on a coordinate register written
    # from the ring node's crossing word.
    set order [chain_order $flops [port_location "scan_in\[$chain\]"]]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [takes_crossing [lindex $order $end] $async_inputs]} { incr end -1 }
    if {$end < 0} { error "every flop of chain $chain takes a crossing" }
    set last [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $last]]
    puts "Scan chain $chain ends on [$last getName], [expr {[llength $order] - 1 - $end}] flops behind it take a crossing"
    stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {[dict exists $synchronizers [$last getName]]} {
        error "chain $chain ends on synchronizer stage [$last getName]"
    }
    set domain [clock_domain [lindex $order 0]]
    puts $chain_file "chain $chain $domain [llength $order]"
    foreach flop $order { puts $chain_file [$flop getName] }
    puts "Scan chain $chain: [llength $order] flops on $domain"
}
close $chain_file

# Core chains
# The RTL wires each core's scan_in to its ports already, perhaps through
# repeaters of placement; its scan_out reaches the cluster ports here, in
# core mask order.
set chain $scan_chains
foreach name $core_chain_order {
    set core [$block findInst $name]
    for {set bit 0} {$bit < $core_scan_chains} {incr bit} {
        lassign [source_of [[$core findITerm "scan_in\[$bit\]"] getNet]] kind source
        if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
            error "$name scan_in\[$bit\] is not driven from port scan_in\[$chain\]"
        }
        free_output_port "scan_out\[$chain\]"
        set output [$core findITerm "scan_out\[$bit\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
            $output connect $net
        }
        if {[$net getITermCount] != 1 || [$net getBTermCount] != 0} {
            error "$name scan_out\[$bit\] already drives other loads"
        }
        [$block findBTerm "scan_out\[$chain\]"] connect $net
        incr chain
    }
    puts "Core chains of $name: scan_in and scan_out [expr {$chain - $core_scan_chains}] to [expr {$chain - 1}]"
}

# scan_en tree
set scan_en [port_net scan_en]
puts "scan_en: [unbuffer $scan_en] buffers of placement removed"
build_scan_en_tree $scan_en $scan_en_buffer $scan_en_fanout

# The tree gives each buffer and its net one name, which a netlist cannot
# hold, so the nets take scan_en_net_ instead.
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match scan_en_tree_* $name]} { $net rename scan_en_net_[string range $name 13 end] }
}

# scan_en trunk
# The top of the tree spreads over the whole height of the spine, so one
# wire from the pin reached its far buffers with an 0.84 ns edge. A chain of
# repeaters runs north from the pin instead, and each drives the tree
# buffers in its own band.
lassign [port_location scan_en] pin_x pin_y
set step [dbu $scan_en_trunk_step]
set bands [dict create]
foreach iterm [$scan_en getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [location [$iterm getInst]] x y
    dict lappend bands [expr {($y - $pin_y) / $step}] $iterm
}
set previous $scan_en
set master [[ord::get_db] findMaster $scan_en_buffer]
for {set band 0} {$band <= [tcl::mathfunc::max {*}[dict keys $bands]]} {incr band} {
    set repeater [odb::dbInst_create $block $master scan_en_trunk_$band]
    set net [odb::dbNet_create $block scan_en_trunk_net_$band]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    $repeater setLocation $pin_x [expr {$pin_y + $band * $step + $step / 2}]
    $repeater setPlacementStatus PLACED
    if {[dict exists $bands $band]} {
        foreach iterm [dict get $bands $band] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set previous $net
}
puts "scan_en trunk: $band repeaters every $scan_en_trunk_step um"

# Placement with the chains
global_connect
global_placement -incremental -timing_driven -density $place_density
detailed_placement
check_placement
write_db [stage_file OUT_DB $results/stitch.odb]
write_def [stage_file OUT_DEF $results/stitch.def]
write_verilog [stage_file OUT_NETLIST $results/stitch.v]

report_placement $setup_corner $setup_wns_target $results/stitch_paths.rpt
report_endpoint_groups
check_core_slots
run_flow_checks $unmatched
