# ncc_cluster 2.0 spare sets in the spine, after the H-tree and before the trees below it

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
set_thread_count $threads

read_db [stage_file IN_DB $results/htree.odb]
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { error "[$inst getName] is left from an earlier run" }
}

proc is_logic {master} {
    global tap_cell
    expr {![$master isBlock] && [$master getName] ne $tap_cell}
}

proc distance {x0 y0 x1 y1} {
    expr {hypot($x1 - $x0, $y1 - $y0)}
}

# Rows, and the span of the spine's logic in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spans [dict create]
set logic_count 0
foreach inst [$block getInsts] {
    if {![is_logic [$inst getMaster]]} continue
    incr logic_count
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    if {[dict exists $spans $y]} {
        lassign [dict get $spans $y] x0 x1
        dict set spans $y [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
        dict set spans $y [list [$box xMin] [$box xMax]]
    }
}

# The spine's column, the row area between the two core columns
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set left_edge -inf
set right_edge inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $die_middle} {
        set left_edge [expr {max($left_edge, [$box xMax])}]
    } else {
        set right_edge [expr {min($right_edge, [$box xMin])}]
    }
}
set column {}
dict for {y row} $rows {
    lassign $row x0 x1 top
    if {$x0 < $left_edge || $x1 > $right_edge} continue
    if {$column eq ""} {
        set column [list $x0 $y $x1 $top]
    } else {
        lassign $column cx0 cy0 cx1 cy1
        set column [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $top)}]]
    }
}
if {$column eq ""} { error "no rows between the core columns" }
lassign $column column_x0 column_y0 column_x1 column_y1

# Set points
# Sets stand on a line along the middle of each strip, as far apart as
# keeps every point of the strip within reach of one. The column's own sets
# reach into the channel rows up to column_reach either side of its middle.
set reach [dbu $spare_reach]
proc strip_points {x0 y0 x1 y1 along} {
    global reach
    if {$along eq "y"} { lassign [list $y0 $y1 $x0 $x1] a0 a1 b0 b1 } else { lassign [list $x0 $x1 $y0 $y1] a0 a1 b0 b1 }
    set breadth [expr {($b1 - $b0) / 2.0}]
    if {$breadth >= $reach} { error "a strip [microns [expr {$b1 - $b0}]] um wide is beyond one line of sets" }
    set pitch [expr {2 * sqrt($reach * $reach - $breadth * $breadth)}]
    set count [expr {int(ceil(($a1 - $a0) / $pitch))}]
    set middle [expr {($b0 + $b1) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set a [expr {round($a0 + ($index + 0.5) * ($a1 - $a0) / $count)}]
        lappend points [expr {$along eq "y" ? [list $middle $a] : [list $a $middle]}]
    }
    return $points
}
set points [strip_points {*}$column y]
set column_sets [llength $points]
set column_middle [expr {($column_x0 + $column_x1) / 2}]
set column_pitch [expr {double($column_y1 - $column_y0) / $column_sets}]
set column_reach [expr {round(sqrt($reach * $reach - $column_pitch * $column_pitch / 4))}]
set inner_x0 [expr {$column_middle - $column_reach}]
set inner_x1 [expr {$column_middle + $column_reach}]

# Channel bars are runs of wide rows whose logic reaches past the column
# sets. Placement leaves a few repeaters just outside the column in the
# channels between the cores, which in 1.1's final layout took none, so a
# row counts only where its logic reaches spare_bar_margin past the column
# sets' reach.
set margin [dbu $spare_bar_margin]
set bars {}
set bar {}
foreach y [lsort -integer [dict keys $rows]] {
    lassign [dict get $rows $y] x0 x1 top
    set wide [expr {$x0 < $left_edge || $x1 > $right_edge}]
    set reach_out [expr {$wide && [dict exists $spans $y]
        && ([lindex [dict get $spans $y] 0] < $inner_x0 - $margin || [lindex [dict get $spans $y] 1] > $inner_x1 + $margin)}]
    if {$reach_out && $bar ne "" && [lindex $bar 3] == $y} {
        lassign $bar bx0 by0 bx1
        lassign [dict get $spans $y] sx0 sx1
        set bar [list [expr {min($bx0, $sx0)}] $by0 [expr {max($bx1, $sx1)}] $top]
    } else {
        if {$bar ne ""} { lappend bars $bar }
        set bar {}
        if {$reach_out} { set bar [list [lindex [dict get $spans $y] 0] $y [lindex [dict get $spans $y] 1] $top] }
    }
}
if {$bar ne ""} { lappend bars $bar }
foreach bar $bars {
    lassign $bar x0 y0 x1 y1
    if {$x0 < $inner_x0} { lappend points {*}[strip_points $x0 $y0 $inner_x0 $y1 x] }
    if {$x1 > $inner_x1} { lappend points {*}[strip_points $inner_x1 $y0 $x1 $y1 x] }
}
puts [format "Spares: column %.3f to %.3f um, %d channel bars, %d set points" \
    [microns $column_x0] [microns $column_x1] [llength $bars] [llength $points]]

# Occupancy by row
# Fixed cells (taps, the H-tree) and the fences are walls; placed logic is
# only in the way, since legalization moves it aside.
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set walls [dict create]
set movable [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    set kind [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? "walls" : "movable"}]
    dict lappend $kind $y [list [$box xMin] [$box xMax]]
}
dict for {y row} $rows {
    lassign $row x0 x1 top
    foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$fy0 < $top && $fy1 > $y} { dict lappend walls $y [list $fx0 $fx1] }
    }
}

proc overlap {intervals x0 x1} {
    set total 0
    foreach interval $intervals {
        lassign $interval a b
        if {$b > $x0 && $a < $x1} { incr total [expr {min($b, $x1) - max($a, $x0)}] }
    }
    return $total
}

# Placing the sets
# Each set is one block of abutting cells in one row. The start nearest its
# point wins, with a cell's overlap counted twice its width against
# distance, so that free gaps come first.
set masters [dict create]
set set_width 0
foreach {kind name} $spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    dict set masters $kind $master
    incr set_width [$master getWidth]
}
set search [dbu $spare_search]
set placed_sets {}
set index 0
foreach point $points {
    lassign $point target_x target_y
    set best ""
    dict for {y row} $rows {
        lassign $row row_x0 row_x1 top orient site
        set row_y [expr {($y + $top) / 2}]
        if {abs($row_y - $target_y) > $search} continue
        set low [expr {max($row_x0, $target_x - $search - $set_width / 2)}]
        set high [expr {min($row_x1, $target_x + $search + $set_width / 2)}]
        set near {}
        foreach kind {walls movable} {
            set found {}
            if {[dict exists [set $kind] $y]} {
                foreach interval [dict get [set $kind] $y] {
                    lassign $interval a b
                    if {$b > $low - $set_width && $a < $high + $set_width} { lappend found $interval }
                }
            }
            dict set near $kind $found
        }
        set row_walls [dict get $near walls]
        set row_cells [dict get $near movable]

        # The cost is piecewise linear in the start, so only its corners
        # (cell edges and the point itself) need a look.
        set corners [list [expr {$target_x - $set_width / 2}]]
        foreach interval [concat $row_walls $row_cells] {
            lassign $interval a b
            lappend corners $a $b [expr {$a - $set_width}] [expr {$b - $set_width}]
        }
        set starts {}
        foreach corner $corners {
            set snapped [expr {$row_x0 + int(floor(double($corner - $row_x0) / $site)) * $site}]
            lappend starts $snapped [expr {$snapped + $site}]
        }
        foreach start [lsort -integer -unique $starts] {
            set end [expr {$start + $set_width}]
            if {$start < $low || $end > $high} continue
            if {[overlap $row_walls $start $end]} continue
            set cost [expr {abs($start + $set_width / 2 - $target_x) + abs($row_y - $target_y)
                + 2 * [overlap $row_cells $start $end]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $start $orient] }
        }
    }
    if {$best eq ""} { error "no room for a set of [microns $set_width] um within $spare_search um of [microns $target_x], [microns $target_y]" }
    lassign $best cost y start orient
    dict lappend walls $y [list $start [expr {$start + $set_width}]]
    lappend placed_sets [list [format %02d $index] $target_x $target_y $y $start $orient]
    incr index
}

set spares {}
set tie_nets {}
foreach placed $placed_sets {
    lassign $placed number target_x target_y y start orient
    set net [odb::dbNet_create $block ${spare_prefix}${number}_low]
    $net setSigType SIGNAL
    lappend tie_nets $net
    set x $start
    foreach {kind name} $spare_masters {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${spare_prefix}${number}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            if {$kind eq $spare_tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend spares [list $inst $kind $number]
    }
}

# Legal places around the sets
set before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set before $inst [$inst getLocation] }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement
set moved 0
set farthest 0
dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set shift [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$shift} { incr moved }
    set farthest [expr {max($farthest, $shift)}]
}
puts [format "Spares: %d cells moved aside, the farthest by %.2f um" $moved [microns $farthest]]

# The spares and their ties stay as placed.
foreach spare $spares { [lindex $spare 0] setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

write_db [stage_file OUT_DB $results/spares.odb]
write_def [stage_file OUT_DEF $results/spares.def]

# Spread
# Every fourth row of the spine's logic, every 2 um along it, to the
# middle and the farthest cell of the nearest set.
set set_cells [dict create]
foreach spare $spares {
    lassign $spare inst kind number
    set box [$inst getBBox]
    dict lappend set_cells $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set step [dbu 2.0]
set worst [dict create]
foreach group {all open} {
    foreach measure {middle whole} { dict set worst $group $measure {0 0 0} }
}
set row_number 0
foreach y [lsort -integer [dict keys $spans]] {
    if {[incr row_number] % 4} continue
    lassign [dict get $spans $y] x0 x1
    set point_y [expr {($y + [lindex [dict get $rows $y] 2]) / 2}]
    for {set x $x0} {$x <= $x1} {incr x $step} {
        set nearest [dict create middle inf whole inf]
        dict for {number cells} $set_cells {
            set far 0
            foreach cell $cells { set far [expr {max($far, [distance $x $point_y {*}$cell])}] }
            set middle [distance $x $point_y {*}[lindex $cells [expr {[llength $cells] / 2}]]]
            dict set nearest whole [expr {min([dict get $nearest whole], $far)}]
            dict set nearest middle [expr {min([dict get $nearest middle], $middle)}]
        }
        set groups {all}
        if {![inside_fence $x $point_y]} { lappend groups open }
        foreach group $groups {
            foreach measure {middle whole} {
                if {[dict get $nearest $measure] > [lindex [dict get $worst $group $measure] 0]} {
                    dict set worst $group $measure [list [dict get $nearest $measure] $x $point_y]
                }
            }
        }
    }
}

# Report
set spare_count [expr {[llength $placed_sets] * ([llength $spare_masters] / 2 - 1)}]
set file [open $results/spares.rpt w]
puts $file "Spare cells in the spine of ncc_cluster 2.0\n"
puts $file [format "Sets: %d (%d in the column, %d in the channel rows), reach %.1f um" \
    [llength $placed_sets] $column_sets [expr {[llength $placed_sets] - $column_sets}] $spare_reach]
puts $file [format "%-8s %-22s %6s" kind master count]
foreach {kind name} $spare_masters {
    puts $file [format "%-8s %-22s %6d" $kind $name [llength $placed_sets]]
}
puts $file [format "Spares: %d gates and flops, %.2f%% of the spine's %d cells, and %d tie cells" \
    $spare_count [expr {100.0 * $spare_count / $logic_count}] $logic_count [llength $placed_sets]]
puts $file [format "Legalization: %d cells moved aside, the farthest by %.2f um" $moved [microns $farthest]]
puts $file "\nSpread: largest distance from a point of the spine's logic to the nearest set"
puts $file [format "%-22s %-28s %-28s" points "to its middle cell (um, at)" "to its farthest cell (um, at)"]
foreach {group label} {all "all" open "outside the fences"} {
    set line [format "%-22s" $label]
    foreach measure {middle whole} {
        lassign [dict get $worst $group $measure] value x y
        append line [format " %5.1f at %8.3f %8.3f     " [microns $value] [microns $x] [microns $y]]
    }
    puts $file $line
}
puts $file "\n[format "%-4s %-18s %-18s %9s" set point placed away]"
foreach placed $placed_sets {
    lassign $placed number target_x target_y y start
    set centre_x [expr {$start + $set_width / 2}]
    set centre_y [expr {$y + ([lindex [dict get $rows $y] 2] - $y) / 2}]
    puts $file [format "%-4s %8.3f %8.3f  %8.3f %8.3f  %7.2f um" $number [microns $target_x] [microns $target_y] \
        [microns $centre_x] [microns $centre_y] [microns [expr {abs($centre_x - $target_x) + abs($centre_y - $target_y)}]]]
}
close $file
puts "Spares: [llength $placed_sets] sets, $spare_count spares and [llength $tie_nets] tie cells, report in $results/spares.rpt"
