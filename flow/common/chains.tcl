# Scan insertion by odb: flop swap, clock gate enables, chain order and the scan_en tree
# Needs scan.tcl.

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Plain flops become their scan twins in place. DFFHQN and SDFH hold the
# same polarity at QN, so the twin takes the plain flop's pins as they are; a
# DFFHQx4 (Q output) gets an inverter behind the twin's QN. Until the chains
# are stitched, SI takes the flop's own QN, so that no data pin is left open.
# A flop keeps its fence. Returns the number swapped.
proc swap_scan_flops {scan_en synchronizers inverter_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set twin_name [scan_twin $master_name]
        if {$twin_name eq ""} {
            if {[is_register $inst]} { puts "Not swapped: [$inst getName] ($master_name)" }
            continue
        }
        if {[dict exists $synchronizers [$inst getName]]} continue

        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }
        set name [$inst getName]
        set group [$inst getGroup]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [$inst findITerm QN]
        set inverted [expr {$output eq "NULL"}]
        if {$inverted} { set output [$inst findITerm Q] }
        set output [$output getNet]

        $inst rename "${name}_plain"
        set flop [odb::dbInst_create $block $twin $name]
        odb::dbInst_destroy $inst
        if {$group ne "NULL"} { $group addInst $flop }
        [$flop findITerm CLK] connect $clock
        [$flop findITerm D] connect $data
        [$flop findITerm SE] connect $scan_en
        if {$inverted} {
            set inner [odb::dbNet_create $block "${name}_qn"]
            [$flop findITerm QN] connect $inner
            set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] "${name}_q"]
            if {$group ne "NULL"} { $group addInst $inverter }
            [$inverter findITerm A] connect $inner
            if {$output ne "NULL"} { [$inverter findITerm Y] connect $output }
        } else {
            if {$output eq "NULL"} { set output [odb::dbNet_create $block "${name}_qn"] }
            [$flop findITerm QN] connect $output
        }
        [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
        incr swapped
    }
    return $swapped
}

# Clock gates take their test enable from scan_en instead of the tie cell of
# synthesis; tie cells left without a load go. Returns the number of gates.
proc enable_clock_gates {scan_en} {
    set gates 0
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        set tie [$enable getNet]
        $enable disconnect
        $enable connect $scan_en
        if {$tie ne "NULL" && $tie ni $ties} { lappend ties $tie }
        incr gates
    }
    foreach tie $ties {
        if {[$tie getITermCount] != 1 || [$tie getBTermCount] != 0} continue
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
    return $gates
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

# Frees an output port from the tie cell that synthesis gave it.
proc free_output_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set tie [$port getNet]
    if {$tie eq "NULL"} return
    $port disconnect
    if {[$tie getITermCount] == 1 && [$tie getBTermCount] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $tie
    } elseif {[$tie getITermCount] == 0 && [$tie getBTermCount] == 0} {
        odb::dbNet_destroy $tie
    }
}

# Stitches flops, in order, from a scan_in port to a scan_out port. QN drives
# the next SI, so every stage inverts the shifted bit.
proc stitch_chain {order scan_in scan_out} {
    set block [ord::get_db_block]
    free_output_port $scan_out
    set previous [port_net $scan_in]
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
    [$block findBTerm $scan_out] connect $previous
}

# Halves of a list of {object x y}, across the longer side, until each fits
# one buffer.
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

# Removes the buffers that placement put on a net, so that a tree can be
# built once from all its loads. Returns the number removed.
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

# Buffer tree on scan_en by location: each buffer stands at the middle of
# its loads, and the buffers are grouped the same way up to the port.
proc build_scan_en_tree {scan_en buffer_master fanout} {
    set block [ord::get_db_block]
    foreach iterm [$scan_en getITerms] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_en drives an inverter, [[$iterm getInst] getName]"
        }
    }
    set loads {}
    foreach iterm [$scan_en getITerms] {
        lassign [location [$iterm getInst]] x y
        set inst [$iterm getInst]
        # A block's pin counts where it lies, not at the block's middle.
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $iterm $x $y]
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set level 0
    while {[llength $loads] > $fanout} {
        set drivers {}
        set index 0
        foreach group [split_groups $loads $fanout] {
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block $name]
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
}
