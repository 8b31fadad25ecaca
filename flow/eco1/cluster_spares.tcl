# ncc_cluster 1.1: spare sets on filler space in the spine of the released layout

source [file join [file dirname [info script]] cluster_config.tcl]
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
set_thread_count $threads
set started [clock milliseconds]

read_db [eco_file IN_DB]
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { error "[$inst getName] is left from an earlier run" }
}

proc is_logic {master} {
    global fill_masters tap_cell
    expr {![$master isBlock] && $master ni $fill_masters && [$master getName] ne $tap_cell}
}

proc distance {x0 y0 x1 y1} {
    expr {hypot($x1 - $x0, $y1 - $y0)}
}

# Released cells
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set released {}
set logic_count 0
foreach inst [$block getInsts] {
    lappend released [list $inst [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[is_logic [$inst getMaster]]} { incr logic_count }
}

# Rows, and the span of the spine's logic in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spans [dict create]
foreach inst [$block getInsts] {
    if {![is_logic [$inst getMaster]]} continue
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

# The spine's column and channel rows
# The column is the row area between the two core columns. Channel rows
# reach past it where the east and west mesh logic runs between the cores.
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

# Channel bars: runs of wide rows whose logic reaches past the column,
# each split into the part west and the part east of it.
set bars {}
set bar {}
foreach y [lsort -integer [dict keys $rows]] {
    lassign [dict get $rows $y] x0 x1 top
    set wide [expr {$x0 < $left_edge || $x1 > $right_edge}]
    set reach_out [expr {$wide && [dict exists $spans $y]
        && ([lindex [dict get $spans $y] 0] < $column_x0 || [lindex [dict get $spans $y] 1] > $column_x1)}]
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

# Set points
# Sets stand on a line along the middle of each strip, as far apart as
# keeps every point of the strip within reach of one.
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

# The column's own sets reach into the channel rows up to this far either
# side of its middle, so a bar's line of sets starts there.
set column_middle [expr {($column_x0 + $column_x1) / 2}]
set column_pitch [expr {double($column_y1 - $column_y0) / $column_sets}]
set column_reach [expr {round(sqrt($reach * $reach - $column_pitch * $column_pitch / 4))}]
foreach bar $bars {
    lassign $bar x0 y0 x1 y1
    set inner_x0 [expr {$column_middle - $column_reach}]
    set inner_x1 [expr {$column_middle + $column_reach}]
    if {$x0 < $inner_x0} { lappend points {*}[strip_points $x0 $y0 $inner_x0 $y1 x] }
    if {$x1 > $inner_x1} { lappend points {*}[strip_points $inner_x1 $y0 $x1 $y1 x] }
}
puts [format "Spares: column %.3f to %.3f um, %d channel bars, %d set points" \
    [microns $column_x0] [microns $column_x1] [llength $bars] [llength $points]]

# Free runs
# A run is a stretch of abutting fillers in a row, less the fences, which
# take only their own group's cells.
set runs [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ni $fill_masters} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
dict for {y row_fillers} $fillers {
    set top [lindex [dict get $rows $y] 2]
    set row_runs {}
    set run {}
    foreach filler [lsort -integer -index 0 $row_fillers] {
        lassign $filler x0 x1
        if {$run ne "" && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 end+1 $filler
        } else {
            if {$run ne ""} { lappend row_runs $run }
            set run [list $x0 $x1 [list $filler]]
        }
    }
    if {$run ne ""} { lappend row_runs $run }
    foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$fy0 >= $top || $fy1 <= $y} continue
        set kept {}
        foreach run $row_runs {
            lassign $run x0 x1 members
            if {$fx1 <= $x0 || $fx0 >= $x1} { lappend kept $run; continue }
            if {$fx0 > $x0} { lappend kept [list $x0 $fx0 $members] }
            if {$fx1 < $x1} { lappend kept [list $fx1 $x1 $members] }
        }
        set row_runs $kept
    }
    dict set runs $y $row_runs
}

# Released wires on the cells' layers
# A set must not land under wires that its cells' pins or obstructions
# would touch: DFFHQNx1 has M2 inside, and every cell has M1 pins.
set pin_layers {M1 M2}
set row_height [expr {[lindex [dict values $rows] 0 2] - [lindex [dict keys $rows] 0]}]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
foreach y [dict keys $rows] {
    if {($y - $row_base) % $row_height} { error "row at [microns $y] um is off the grid of rows" }
}
set wires [dict create]
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach layer $layers {
            if {$layer ni $pin_layers} continue
            set first [expr {([$shape yMin] - $row_base) / $row_height}]
            set last [expr {([$shape yMax] - $row_base) / $row_height}]
            for {set row $first} {$row <= $last} {incr row} { dict lappend wires $row [list $layer {*}$box] }
        }
    }
}

# Cell shapes on those layers, supplies aside, as placed in a row of N
proc cell_shapes {master} {
    global pin_layers
    set shapes {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $pin_layers} continue
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# The set's shapes at a start in a row, each grown by the layer's spacing,
# touch no released wire.
proc clear_of_wires {shapes start y orient} {
    global wires row_base row_height spacing
    set row [expr {($y - $row_base) / $row_height}]
    if {![dict exists $wires $row]} { return 1 }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$orient in {MX FS}} { lassign [list [expr {$row_height - $y1}] [expr {$row_height - $y0}]] y0 y1 }
        set gap [dict get $spacing $layer]
        set x0 [expr {$start + $x0 - $gap}]
        set x1 [expr {$start + $x1 + $gap}]
        set y0 [expr {$y + $y0 - $gap}]
        set y1 [expr {$y + $y1 + $gap}]
        foreach wire [dict get $wires $row] {
            lassign $wire wire_layer wx0 wy0 wx1 wy1
            if {$wire_layer eq $layer && $wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} { return 0 }
        }
    }
    return 1
}

# Placing the sets
# Each set is one block of abutting cells in one row, started at a
# filler's edge so that only the end of its last filler needs new fill.
set spacing [dict create]
foreach layer $pin_layers { dict set spacing $layer [[[ord::get_db_tech] findLayer $layer] getSpacing] }
set set_width 0
set set_shapes {}
foreach {kind name} $spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    dict set masters $kind $master
    foreach shape [cell_shapes $master] {
        lassign $shape layer x0 y0 x1 y1
        lappend set_shapes [list $layer [expr {$x0 + $set_width}] $y0 [expr {$x1 + $set_width}] $y1]
    }
    incr set_width [$master getWidth]
}
set search [dbu $spare_search]
set placed_sets {}
set removed {}
set index 0
foreach point $points {
    lassign $point target_x target_y
    set candidates {}
    dict for {y row_runs} $runs {
        lassign [dict get $rows $y] row_x0 row_x1 top orient site
        set row_y [expr {($y + $top) / 2}]
        if {abs($row_y - $target_y) > $search} continue
        set run_index 0
        foreach run $row_runs {
            lassign $run x0 x1 members
            set first [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site)) * $site}]
            set starts [list $first]
            foreach member $members {
                if {[lindex $member 0] > $first} { lappend starts [lindex $member 0] }
            }
            foreach start $starts {
                if {$start + $set_width > $x1} break
                set cost [expr {abs($start + $set_width / 2 - $target_x) + abs($row_y - $target_y)}]
                lappend candidates [list $cost $y $run_index $start $orient]
            }
            incr run_index
        }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost y run_index start orient
        if {[clear_of_wires $set_shapes $start $y $orient]} { set best $candidate; break }
    }
    if {$best eq ""} { error "no free run of [microns $set_width] um clear of wires within $spare_search um of [microns $target_x], [microns $target_y]" }
    lassign $best cost y run_index start
    set row_runs [dict get $runs $y]
    lassign [lindex $row_runs $run_index] x0 x1 members
    set end [expr {$start + $set_width}]
    set before {}
    set after {}
    foreach member $members {
        lassign $member fx0 fx1 filler
        if {$fx1 <= $start} {
            lappend before $member
        } elseif {$fx0 >= $end} {
            lappend after $member
        } else {
            lappend removed [list $filler [[$filler getMaster] getName] $fx0 $y]
        }
    }
    set split {}
    if {$start > $x0} { lappend split [list $x0 $start $before] }
    if {$end < $x1} { lappend split [list $end $x1 $after] }
    dict set runs $y [lreplace $row_runs $run_index $run_index {*}$split]
    lappend placed_sets [list [format %02d $index] $target_x $target_y $y $start]
    incr index
}

set removed_insts [dict create]
foreach item $removed { dict set removed_insts [lindex $item 0] 1 }
set released [lmap item $released {
    if {[dict exists $removed_insts [lindex $item 0]]} continue
    set item
}]
set removed [lmap item $removed {
    set filler [lindex $item 0]
    set name [$filler getName]
    odb::dbInst_destroy $filler
    lreplace $item 0 0 $name
}]

set spares {}
set tie_nets {}
foreach placed $placed_sets {
    lassign $placed number target_x target_y y start
    set orient [lindex [dict get $rows $y] 3]
    set net [odb::dbNet_create $block ${spare_prefix}${number}_low]
    $net setSigType SIGNAL
    lappend tie_nets $net
    set x $start
    foreach {kind name} $spare_masters {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${spare_prefix}${number}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            if {$kind eq $spare_tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend spares [list $inst $kind $number]
    }
}

# Legality
# The released cells are locked while the placer checks the sets, and
# get their own status back afterwards.
foreach item $released {
    lassign $item inst
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach item $released {
    lassign $item inst master x y orient status
    $inst setPlacementStatus $status
}
set moved 0
foreach item $released {
    lassign $item inst master x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getMaster]] ne [list $x $y $orient $master]} { incr moved }
}
foreach placed $placed_sets {
    lassign $placed number target_x target_y y start
    set inst [$block findInst ${spare_prefix}${number}_[lindex $spare_masters 0]]
    if {[$inst getLocation] ne [list $start $y]} { error "set $number moved in legalisation" }
}
if {$moved} { error "$moved released cells moved or changed" }
check_placement

# Fill
set removed_boxes [lmap item $removed {
    lassign $item filler master x y
    set width [[$db findMaster $master] getWidth]
    list $x $y [expr {$x + $width}]
}]
filler_placement -prefix $spare_fill_prefix $fill_cells
set added_fill 0
foreach inst [$block getInsts] {
    if {![string match ${spare_fill_prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    set inside 0
    foreach removed_box $removed_boxes {
        lassign $removed_box x0 y x1
        if {[$box yMin] == $y && [$box xMin] >= $x0 && [$box xMax] <= $x1} { set inside 1; break }
    }
    if {!$inside} { error "fill [$inst getName] at [microns [$box xMin]], [microns [$box yMin]] is outside the spares' gaps" }
    incr added_fill
}
global_connect
check_placement

# The spares and their ties stay as placed.
foreach spare $spares { [lindex $spare 0] setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

write_db [eco_file OUT_DB]
write_def [eco_file OUT_DEF]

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
            set farthest 0
            foreach cell $cells {
                set farthest [expr {max($farthest, [distance $x $point_y {*}$cell])}]
            }
            set middle [distance $x $point_y {*}[lindex $cells [expr {[llength $cells] / 2}]]]
            dict set nearest whole [expr {min([dict get $nearest whole], $farthest)}]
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

# Reports
set file [open $reports/removed_fillers.txt w]
puts $file "# Fillers of the released cluster removed under the spare sets, written by flow/eco1/cluster_spares.tcl"
foreach item $removed {
    lassign $item filler master x y
    puts $file [format "%s %s %.3f %.3f" $filler $master [microns $x] [microns $y]]
}
close $file

set file [open $reports/spares.rpt w]
puts $file "Spare cells in the spine of ncc_cluster 1.1\n"
puts $file [format "Sets: %d (%d in the column, %d in the channel rows), reach %.1f um" \
    [llength $placed_sets] $column_sets [expr {[llength $placed_sets] - $column_sets}] $spare_reach]
puts $file [format "%-8s %-22s %6s" kind master count]
set spare_count 0
foreach {kind name} $spare_masters {
    puts $file [format "%-8s %-22s %6d" $kind $name [llength $placed_sets]]
    if {$kind ne $spare_tie} { incr spare_count [llength $placed_sets] }
}
puts $file [format "Spares: %d gates and flops, %.2f%% of the spine's %d cells, and %d tie cells" \
    $spare_count [expr {100.0 * $spare_count / $logic_count}] $logic_count [llength $placed_sets]]
puts $file [format "Fillers: %d removed (removed_fillers.txt), %d added in the gaps behind the sets" [llength $removed] $added_fill]
puts $file [format "Tie nets: %d, each from its set's tie cell to every spare input of the set" [llength $tie_nets]]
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
puts $file "The fences take only their own group's cells, so no set stands inside one."
puts $file "\n[format "%-4s %-18s %-18s %9s" set point placed away]"
foreach placed $placed_sets {
    lassign $placed number target_x target_y y start
    set centre_x [expr {$start + $set_width / 2}]
    set centre_y [expr {$y + ([lindex [dict get $rows $y] 2] - $y) / 2}]
    puts $file [format "%-4s %8.3f %8.3f  %8.3f %8.3f  %7.2f um" $number [microns $target_x] [microns $target_y] \
        [microns $centre_x] [microns $centre_y] [microns [expr {abs($centre_x - $target_x) + abs($centre_y - $target_y)}]]]
}
puts $file [format "\nRun time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $file
puts "Spares: [llength $placed_sets] sets, $spare_count spares, [llength $removed] fillers removed, $added_fill added"
