# ncc_cluster clock trees below the H-tree, balance to the cores, and repair at SS and FF

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
source $repo/flow/cluster/corners.tcl
set_thread_count $threads

set corners [list $setup_corner $hold_corner]
read_corner_views $corners
read_db [stage_file IN_DB $results/htree.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]

# Tree nets
# The builder works only on the spine's leaf nets and on ring_clk; the
# H-tree above the leaves stays as built. Every clock gate drives five or six
# registers and stands by them since the H-tree stage, so its output needs no
# tree, and the builder balances the time behind each gate against the
# ungated registers of its leaf.
set clock_nets [concat [leaf_nets] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set fanout [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
    if {$fanout > $gate_fanout_limit} { error "clock gate [$inst getName] drives $fanout registers" }
}

# Gate strength
# A gate's net has no tree, so every gate of the spine drives it from ICGx3
# rather than ICGx1, for a sharper edge at its registers.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $inst swapMaster $strong_gate }
}

clock_tree_synthesis -clk_nets $clock_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Balance to the cores
# A core's registers see the tap arrival plus the core's own insertion
# delay, which its view gives as the clock tree path of clk. Each leaf gets
# a chain of delay buffers ahead of its driver so that the spine's registers
# on it see the same mean latency at the setup corner, unless that would put
# the leaf's latest register past the cores' latest.
proc delay_chain {leaf masters} {
    set block [ord::get_db_block]
    set chain [string range [$leaf getName] 12 end]
    set prefix htree_delay_$chain

    # The node's own net is held against repair; it opens for this edit only.
    set node [[$leaf findITerm A] getNet]
    while {[string match clk_delay_* [$node getName]]} {
        set node [[[$node getFirstOutput] getInst] findITerm A]
        set node [$node getNet]
    }
    $node setDoNotTouch 0

    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $input }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set previous [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    lassign [$leaf getLocation] x y
    set cells {}
    set index 0
    foreach master $masters {
        set cell [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block clk_delay_${chain}_$index]
        $net setSigType CLOCK
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set previous $net
        incr index
    }
    [$leaf findITerm A] connect $previous
    $node setDoNotTouch 1
    return $cells
}

# Fast buffers lead and slow ones follow.
proc build_mix {net count fast_count} {
    global slow fast
    set leaf [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]
    delay_chain $leaf [concat [lrepeat $fast_count $fast] [lrepeat [expr {$count - $fast_count}] $slow]]
}

# The mix of fast and slow buffers, at most limit in all, that comes nearest
# the leaf's goal, by the delays last measured: {count fast_count}.
proc chain_mix {leaf limit} {
    set choice ""
    for {set count 0} {$count <= $limit} {incr count} {
        for {set fast_count 0} {$fast_count <= $count} {incr fast_count} {
            set delay [expr {[dict get $leaf bare] + $fast_count * [dict get $leaf fast] \
                + ($count - $fast_count) * [dict get $leaf slow]}]
            set miss [expr {abs($delay - [dict get $leaf goal])}]
            if {$choice eq "" || $miss < [lindex $choice 0] - 0.05} { set choice [list $miss $count $fast_count] }
        }
    }
    lrange $choice 1 end
}

proc cell_delay {cell corner} {
    expr {[clock_arrival [$cell getName]/Y $corner] - [clock_arrival [$cell getName]/A $corner]}
}

set slew [tap_slew]
lassign [core_clock_paths $setup_corner $slew] core_early core_late
lassign [report_htree $setup_corner] tap_mean
set target [expr {$tap_mean + ($core_early + $core_late) / 2}]
set latest [expr {$tap_mean + $core_late}]
puts [format "Balance: taps %.1f ps, %.1f to %.1f ps inside the core, spine target %.1f ps, latest %.1f ps" \
    $tap_mean $core_early $core_late $target $latest]

# A chain buffer is faster behind another than behind the node, so every
# round measures the buffers where they stand and picks the next mix from
# that. The first round has one fast and one slow buffer on every leaf, and
# the best round of each leaf stays.
lassign [lmap name $cts_delay_buffers { [ord::get_db] findMaster $name }] slow fast
set leaves [dict create]
foreach net [leaf_nets] {
    dict set leaves $net [dict create cells [build_mix $net 2 1] mix {2 1} fast 0 slow 0]
}
for {set round 1} {1} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set settled 1
    dict for {net leaf} $leaves {
        set arrivals [lmap pin [leaf_registers $net] { clock_arrival $pin $setup_corner }]
        set latency [mean $arrivals]
        if {$round == 1} {
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - $latency}]
            dict set leaf goal [expr {min($target, $latest - $spread)}]
        }
        set bare $latency
        set delays [dict create fast {} slow {}]
        foreach cell [dict get $leaf cells] {
            set delay [cell_delay $cell $setup_corner]
            set bare [expr {$bare - $delay}]
            dict lappend delays [expr {[$cell getMaster] eq $fast ? "fast" : "slow"}] $delay
        }
        dict for {kind values} $delays {
            if {[llength $values]} { dict set leaf $kind [mean $values] }
        }
        dict set leaf bare $bare
        set miss [expr {abs($latency - [dict get $leaf goal])}]
        if {![dict exists $leaf best] || $miss < [lindex [dict get $leaf best] 0]} {
            dict set leaf best [list $miss {*}[dict get $leaf mix]]
        }
        if {$miss > abs([dict get $leaf slow] - [dict get $leaf fast]) / 2} { set settled 0 }
        lassign [dict get $leaf mix] count fast_count
        puts [format "Balance round %d: %s at %.1f ps, goal %.1f ps, %d fast (%.1f ps) and %d slow (%.1f ps) buffers" \
            $round $net $latency [dict get $leaf goal] $fast_count [dict get $leaf fast] \
            [expr {$count - $fast_count}] [dict get $leaf slow]]
        dict set leaves $net $leaf
    }
    if {$settled || $round == 4} break
    dict for {net leaf} $leaves {
        set mix [chain_mix $leaf $cts_delay_limit]
        dict set leaves $net cells [build_mix $net {*}$mix]
        dict set leaves $net mix $mix
    }
}
set rebuilt 0
dict for {net leaf} $leaves {
    set best [lrange [dict get $leaf best] 1 2]
    if {[dict get $leaf mix] eq $best} continue
    build_mix $net {*}$best
    incr rebuilt
}
if {$rebuilt} {
    detailed_placement
    estimate_parasitics -placement
}
foreach inst [$block getInsts] {
    if {[regexp {^htree_(delay|spine)_} [$inst getName]]} {
        set_dont_touch [$inst getName]
        set_dont_touch [[[$inst findITerm Y] getNet] getName]
    }
}
report_htree $setup_corner
report_clock_skew -digits 1

# Repair
# Port budgets follow the built tree from here on, so the constraints are
# read again. Setup is repaired first, then hold at both corners with the
# kit's delay cells allowed.
set ::clock_tree_built 1
set unmatched [read_constraints $sdc_file]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $corners

# Every switching port gets a buffer of its own, so that hold cells on the
# mesh inputs go behind it and never onto the wire from the pin. A port that
# had one from placement keeps it, since setup repair took such a buffer
# away once. The buffers of the mesh outputs join their side's output fence
# beside the pins: left outside, they stood south of the fence and walled in
# the N and S pins.
buffer_ports -buffer_cell $port_buffer
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} continue
    set cell [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} { set_dont_touch [$cell getName] }
}
foreach {side fence} {n north s south e east w west} {
    set group [$block findGroup fence_out_$fence]
    foreach port [$block getBTerms] {
        if {![string match mesh_${side}_out_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
        set driver [[[$port getNet] getFirstOutput] getInst]
        if {[$driver getGroup] eq "NULL"} { $group addInst $driver }
    }
}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

write_db [stage_file OUT_DB $results/cts.odb]
write_def [stage_file OUT_DEF $results/cts.def]

estimate_parasitics -placement
report_corners $corners
report_htree $setup_corner
report_clock_skew -digits 1
report_clock_gates $results/clock_gates.rpt
report_design_area
run_flow_checks $unmatched
