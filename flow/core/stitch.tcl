# ncc_core scan chains, stitched by location after the first global placement

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/scan.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/common/reports.tcl
set_thread_count $threads

read_views
read_db [stage_file IN_DB $results/place.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Nearest neighbour order from a start point.
proc chain_order {flops start} {
    set left [lmap flop $flops { list $flop {*}[location $flop] }]
    lassign $start x y
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return $order
}

# Flops by clock
set by_domain [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict lappend by_domain [clock_domain $inst] $inst }
}
dict for {domain flops} $by_domain { puts "Scan flops on $domain: [llength $flops]" }
foreach domain [dict keys $by_domain] {
    if {$domain ni {clk ring_clk}} { error "scan flops on unexpected clock $domain" }
}

# Flops that take a crossing
set crossing [dict create]
dict for {domain flops} $by_domain {
    foreach flop $flops {
        if {[takes_crossing $flop $async_inputs]} { dict set crossing [$flop getName] $domain }
    }
}
puts "Scan flops that take a crossing: [dict size $crossing]"

# Chain split
# The ring_clk flops fill the last chain alone. The clk flops are cut into
# vertical strips of equal count, one chain each, so every chain stays in its
# own part of the core.
set chains [dict create]
if {[dict exists $by_domain ring_clk]} {
    dict set chains $ring_chain [dict get $by_domain ring_clk]
}
set core_flops [lsort -real -index 1 [lmap flop [dict get $by_domain clk] { list $flop [lindex [location $flop] 0] }]]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [lmap item $strip { lindex $item 0 }]
}

# Stitching
# QN drives the next SI, so every stage inverts the shifted bit.
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    if {[llength $flops] > $scan_chain_limit} {
        error "chain $chain has [llength $flops] flops, over $scan_chain_limit"
    }
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out_port getNet]
    if {$tie ne "NULL"} {
        $scan_out_port disconnect
        if {[$tie getITermCount] == 1 && [$tie getBTermCount] == 0} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $tie
        }
    }
    if {[llength $flops] == 0} {
        $scan_out_port connect [port_net "scan_in\[$chain\]"]
        continue
    }

    # Chain end
    # The last flop drives scan_out, so it must take no crossing. The flop
    # nearest the tail that takes none moves to the end.
    set order [chain_order $flops [port_location "scan_in\[$chain\]"]]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [dict exists $crossing [[lindex $order $end] getName]]} { incr end -1 }
    if {$end < 0} { error "every flop of chain $chain takes a crossing" }
    set last [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $last]]
    puts "Scan chain $chain ends on [$last getName], [expr {[llength $order] - 1 - $end}] flops behind it take a crossing"

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }
    $scan_out_port connect $previous
    puts $chain_file "chain $chain [clock_domain [lindex $order 0]] [llength $order]"
    foreach flop $order { puts $chain_file [$flop getName] }
    puts "Scan chain $chain: [llength $order] flops on [clock_domain [lindex $order 0]]"
}
close $chain_file

# scan_en tree
# Loads are split in halves, across the longer side, until a group fits one
# buffer; each buffer stands at the middle of its loads, and the buffers are
# grouped the same way up to the port. Buffers and nets take different names,
# since a Verilog reader refuses a cell named like a wire.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

# Buffers that placement put on scan_en go first, so that the tree is
# built once from all its loads.
proc unbuffer {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set inner [[$inst findITerm Y] getNet]
        incr removed [unbuffer $inner]
        foreach load [$inner getITerms] {
            if {![$load isInputSignal]} continue
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
        incr removed
    }
    return $removed
}

set scan_en [port_net scan_en]
puts "scan_en: [unbuffer $scan_en] buffers of placement removed"
foreach iterm [$scan_en getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_en drives an inverter, [[$iterm getInst] getName]"
    }
}
set loads {}
foreach iterm [$scan_en getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
}
set buffer_master [$db findMaster $scan_en_buffer]
set level 0
while {[llength $loads] > $scan_en_fanout} {
    set drivers {}
    set index 0
    foreach group [split_groups $loads $scan_en_fanout] {
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        [$buffer findITerm Y] connect $net
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_en
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan_en tree level $level: $index buffers"
    set loads $drivers
    incr level
}

# Placement with the chains
global_connect
global_placement -incremental -timing_driven -density $place_density
detailed_placement
check_placement
write_db [stage_file OUT_DB $results/stitch.odb]
write_def [stage_file OUT_DEF $results/stitch.def]
write_verilog [stage_file OUT_NETLIST $results/stitch.v]

report_placement $setup_corner $setup_wns_target $results/stitch_paths.rpt
run_flow_checks $unmatched
