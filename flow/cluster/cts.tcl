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
# registers, so its output needs no tree, and the builder balances the time
# behind each gate against the ungated registers of its leaf.
set clock_nets [concat [leaf_nets] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set fanout [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
    if {$fanout > $gate_fanout_limit} { error "clock gate [$inst getName] drives $fanout registers" }
}

# Gate strength
# A gate's registers can lie across a fence, and from ICGx1 the clock edge at
# them reached 98 ps at TT against sign-off's limit of 60, so every gate of
# the spine drives its unbuffered net from the stronger ICGx3.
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
# on it see the same latency at the setup corner.
proc delay_chain {leaf count master} {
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
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block clk_delay_${chain}_$index]
        $net setSigType CLOCK
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set previous $net
    }
    [$leaf findITerm A] connect $previous
    $node setDoNotTouch 1
}

set insertion [core_insertion $setup_corner [tap_slew]]
lassign [report_htree $setup_corner] tap_mean
set target [expr {$tap_mean + $insertion}]
puts [format "Balance: taps %.1f ps and %.1f ps inside the core, spine target %.1f ps" $tap_mean $insertion $target]

set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set chains [dict create]
set before [dict create]
foreach pass {1 2} {
    foreach net [leaf_nets] {
        set leaf [[[$block findNet $net] getFirstOutput] getInst]
        set latency [mean [lmap pin [leaf_registers $net] { clock_arrival $pin $setup_corner }]]
        # The first pass guesses the delay of one buffer of the chain; the
        # second measures it from what the first pass gained.
        set count [expr {$pass == 1 ? 0 : [dict get $chains $net]}]
        set step 20.0
        if {$count > 0} { set step [expr {max(5.0, ($latency - [dict get $before $net]) / $count)}] }
        set count [expr {max(0, $count + round(($target - $latency) / $step))}]
        dict set before $net $latency
        dict set chains $net $count
        delay_chain $leaf $count $delay_master
        puts [format "Balance pass %d: %s at %.1f ps, %d delay buffers of %.1f ps" $pass $net $latency $count $step]
    }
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
report_design_area
run_flow_checks $unmatched
