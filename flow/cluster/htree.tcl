# ncc_cluster clock H-tree: trunk, root, half and row nodes to the eight core taps

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/checks.tcl
source $repo/flow/common/chains.tcl
source $repo/flow/common/scan.tcl
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
set_thread_count $threads

read_views
read_liberty $core_lib
read_db [stage_file IN_DB $results/stitch.odb]
set unmatched [read_constraints $sdc_file]
set_wire_values
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} { error "[$inst getName] is left from an earlier tree" }
}

# Taps
# Every core's clk pin is a tap. The two cores of a row face each other
# across the spine, so their taps must share one y and lie equally far from
# one centre line, or the branches could not be equal.
set clk_net [[$block findBTerm clk] getNet]
set rows [dict create]
foreach core [find_cores] {
    lassign $core name column row
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $clk_net} { error "$name/clk is not on the clk net" }
    dict lappend rows $row [list $iterm {*}[pin_centre $iterm]]
}
set centre_x ""
set row_ys {}
foreach row [lsort -integer [dict keys $rows]] {
    set taps [lsort -integer -index 1 [dict get $rows $row]]
    if {[llength $taps] != 2} { error "row $row has [llength $taps] taps" }
    lassign $taps left right
    if {[lindex $left 2] != [lindex $right 2]} { error "taps of row $row are at different heights" }
    set middle [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    if {$centre_x eq ""} { set centre_x $middle }
    if {abs($middle - $centre_x) > 1} { error "taps of row $row are centred on [microns $middle], not [microns $centre_x]" }
    lappend row_ys [lindex $left 2]
}
set centre_x [expr {round($centre_x)}]
puts [format "H-tree: centre line x %.3f um, taps at y %s um" [microns $centre_x] \
    [join [lmap y $row_ys { format %.3f [microns $y] }] ", "]]

# Nodes
# Each level halves the one below it, so every node sits exactly between the
# two that it drives: level 0 are the row nodes, the last level the root.
set levels [list $row_ys]
set level $row_ys
while {[llength $level] > 1} {
    if {[llength $level] % 2} { error "[llength $level] nodes cannot be paired" }
    set spans [lsort -unique [lmap {low high} $level { expr {$high - $low} }]]
    if {[llength $spans] != 1} { error "unequal branches at one level: [lmap span $spans { microns $span }] um" }
    set level [lmap {low high} $level { expr {($low + $high) / 2} }]
    lappend levels $level
}
set top [expr {[llength $levels] - 1}]

proc node_name {level index top} {
    if {$level == $top} { return htree_root }
    if {$level == 0} { return htree_row_$index }
    return htree_node_${level}_$index
}

# Cells
# One cell a node, on the centre line, plus the trunk cell near the pin. The
# root ends the long trunk and takes a buffer, whose input loads it less than
# an inverter's; the nodes below it are inverters. The trunk inverts where
# they are odd in number, so that the taps see the rising edge.
set tree_cells {}
for {set level $top} {$level >= 0} {incr level -1} {
    set master [$db findMaster [expr {$level == $top ? $htree_buffer : $htree_inverter}]]
    set index 0
    foreach y [lindex $levels $level] {
        set name [node_name $level $index $top]
        set inst [odb::dbInst_create $block $master $name]
        place_on_row $inst $centre_x $y
        lappend tree_cells $inst
        incr index
    }
}
set trunk_inverts [expr {$top % 2}]
set trunk_master [$db findMaster [expr {$trunk_inverts ? $htree_inverter : $htree_buffer}]]
lassign [port_location clk] pin_x pin_y
set trunk [odb::dbInst_create $block $trunk_master htree_trunk]
place_on_row $trunk $pin_x [expr {$pin_y + [dbu $htree_trunk_clearance]}]
lappend tree_cells $trunk

# Clock gates by their registers
# A gate further than gate_reach from the middle of its registers moves
# there, so that its output reaches them on a short wire. The router's output
# arbiters had their gates 120 to 140 um away at the mesh ports, and their
# registers' clock edge broke sign-off's slew limit. A moved gate joins the
# fence of its registers where they share one, and takes its test enable
# from the net that serves them, since the scan_en tree was built by location.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set x [expr {round([mean [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]])}]
    set y [expr {round([mean [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]])}]
    lassign [pin_centre [$inst findITerm GCLK]] gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= [dbu $gate_reach]} continue

    set gate_master [$inst getMaster]
    $inst setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    set groups [lsort -unique [lmap iterm $loads { [$iterm getInst] getGroup }]]
    set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
    if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        if {$group ne "NULL"} { $group addInst $inst }
    }
    set enable [$inst findITerm SE]
    set source [source_of [$enable getNet]]
    foreach iterm $loads {
        set other [[$iterm getInst] findITerm SE]
        if {$other eq "NULL" || [$other getNet] eq "NULL"} continue
        if {[lindex $source 0] ne "port" || [source_of [$other getNet]] ne $source} continue
        $enable disconnect
        $enable connect [$other getNet]
        break
    }
    puts [format "Clock gate %s: %d registers, moved %.1f um to them" [$inst getName] [llength $loads] [microns $distance]]
    incr gates_moved
}
puts "Clock gates: $gates_moved moved to their registers"

# Sinks
# The spine's registers and clock gates hang on the root and the row nodes,
# each on the node nearest to it in height. Each node drives them through a
# leaf buffer of its own, and the tree builder works below that buffer only.
# The root takes none where its output is inverted.
set hung_nodes {}
if {!$trunk_inverts} { lappend hung_nodes [list htree_root [lindex $levels $top 0]] }
set index 0
foreach y $row_ys {
    lappend hung_nodes [list [node_name 0 $index $top] $y]
    incr index
}
set leaf_master [$db findMaster $htree_leaf_buffer]
set leaf_nets [dict create]
foreach node $hung_nodes {
    lassign $node name y
    set leaf [odb::dbInst_create $block $leaf_master htree_spine_[string range $name 6 end]]
    place_on_row $leaf $centre_x [expr {$y + 2 * [$leaf_master getHeight]}]
    set net [odb::dbNet_create $block clk_[string range [$leaf getName] 6 end]]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    dict set leaf_nets $name [list $leaf $net $y]
    lappend tree_cells $leaf
}

set moved 0
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [pin_centre $iterm] x y
    set nearest ""
    foreach node $hung_nodes {
        set distance [expr {abs($y - [lindex $node 1])}]
        if {$nearest eq "" || $distance < $best} { set nearest [lindex $node 0]; set best $distance }
    }
    $iterm disconnect
    $iterm connect [lindex [dict get $leaf_nets $nearest] 1]
    incr moved
}
dict for {name leaf} $leaf_nets {
    puts [format "Leaf %s: %d sinks" [[lindex $leaf 1] getName] [expr {[[lindex $leaf 1] getITermCount] - 1}]]
}

# Nets
# Every node drives the two below it; the row nodes drive the taps. The clk
# port keeps only the trunk cell. A net takes its driver's name with clk_
# in place of htree_, since a netlist cannot give a cell and a wire one name.
proc tree_net {driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] clk_[string range [$driver getName] 6 end]]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads { $load connect $net }
    return $net
}

foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
[$trunk findITerm A] connect $clk_net
set root [$block findInst htree_root]
set tree_nets [list $clk_net [tree_net $trunk [list [$root findITerm A]]]]
for {set level $top} {$level >= 0} {incr level -1} {
    set count [llength [lindex $levels $level]]
    for {set index 0} {$index < $count} {incr index} {
        set name [node_name $level $index $top]
        set node [$block findInst $name]
        if {$level > 0} {
            set loads [lmap child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
                [$block findInst [node_name [expr {$level - 1}] $child $top]] findITerm A
            }]
        } else {
            set loads [lmap tap [dict get $rows [lindex [lsort -integer [dict keys $rows]] $index]] { lindex $tap 0 }]
        }
        if {[dict exists $leaf_nets $name]} {
            lappend loads [[lindex [dict get $leaf_nets $name] 0] findITerm A]
        }
        lappend tree_nets [tree_net $node $loads]
    }
}
puts "H-tree: [llength $tree_cells] cells, [llength $tree_nets] nets, $moved spine sinks on [dict size $leaf_nets] leaf nets"

# Rules
# The tree's own nets get a rule of their own, and the repairs leave its
# cells and nets as built. The leaf buffers stay free until the spine's
# trees are balanced below them.
create_ndr -name $htree_rule -spacing $htree_rule_spacing
foreach net $tree_nets {
    assign_ndr -ndr $htree_rule -net [$net getName]
    set_dont_touch [$net getName]
}
foreach inst $tree_cells {
    if {![string match htree_spine_* [$inst getName]]} { set_dont_touch [$inst getName] }
}

# Supplies and legal places
global_connect
detailed_placement
check_placement
write_db [stage_file OUT_DB $results/htree.odb]
write_def [stage_file OUT_DEF $results/htree.def]

# Tap arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_htree
run_flow_checks $unmatched
