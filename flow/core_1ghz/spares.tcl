# Spare sets among the placed logic: places, cells and the spare map
# Needs config.tcl.

# Row points: a 2 um grid over the rows, without the SRAMs and their halos,
# stands for the logic that a set must reach.
proc spare_row_points {} {
    global macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set step [expr {round(2.0 * $dbu)}]
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set free 1
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0; break }
            }
            if {$free} { lappend points [list $x $y] }
        }
    }
    return $points
}

# Index of the site nearest a point, and its distance.
proc nearest_site {point sites} {
    lassign $point x y
    set best 0
    set best_distance inf
    set index 0
    foreach site $sites {
        set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# The point farthest from every site, and its distance.
proc farthest_point {points sites} {
    set worst -1
    set where {}
    foreach point $points {
        set distance [lindex [nearest_site $point $sites] 1]
        if {$distance > $worst} {
            set worst $distance
            set where $point
        }
    }
    list $worst $where
}

# The first set stands at the row point nearest the centre and each next
# one at the point farthest from those before. Rounds of moving each set to
# the mean of the points nearest to it, and back onto a row point, then even
# out what each set serves.
proc spare_sites {points count} {
    set core [[ord::get_db_block] getCoreArea]
    set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set sites [list [lindex $points [lindex [nearest_site $centre $points] 0]]]
    while {[llength $sites] < $count} {
        lappend sites [lindex [farthest_point $points $sites] 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat [llength $sites] {0 0 0}]
        foreach point $points {
            set index [lindex [nearest_site $point $sites] 0]
            lassign [lindex $sums $index] sx sy count
            lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr count]]
        }
        set moved {}
        foreach site $sites sum $sums {
            lassign $sum sx sy count
            if {$count == 0} {
                lappend moved $site
                continue
            }
            set mean [list [expr {$sx / $count}] [expr {$sy / $count}]]
            lappend moved [lindex $points [lindex [nearest_site $mean $points] 0]]
        }
        set sites $moved
    }
    return $sites
}

# One set a site, its cells side by side in one row around the site; the
# legalizer then finds them free sites. Returns the spare cells.
proc add_spare_sets {sites} {
    global spare_masters spare_tie spare_prefix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spares {}
    set index 0
    foreach site $sites {
        lassign $site x y
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${spare_prefix}${index}_tie"]
        set low [odb::dbNet_create $block "${spare_prefix}${index}_low"]
        [$tie findITerm L] connect $low
        set members [list $tie]
        foreach master_name $spare_masters {
            set kind [string tolower [regsub {x\d.*$} $master_name {}]]
            set spare [odb::dbInst_create $block [$db findMaster $master_name] "${spare_prefix}${index}_$kind"]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend members $spare
        }
        set width 0
        foreach member $members { incr width [[$member getMaster] getWidth] }
        set left [expr {$x - $width / 2}]
        foreach member $members {
            $member setLocation $left [expr {$y - [[$member getMaster] getHeight] / 2}]
            $member setPlacementStatus PLACED
            incr left [[$member getMaster] getWidth]
        }
        lappend spares {*}$members
        incr index
    }
    return $spares
}

# The spares stay where the legalizer put them through every later
# placement. Each spare and tie net is dont_touch, so that repair neither
# sizes nor merges them; the flops are left free, since a dont_touch flop
# stops the tree builder.
proc hold_spares {spares} {
    foreach spare $spares {
        $spare setPlacementStatus FIRM
        if {![string match DFF* [[$spare getMaster] getName]]} { $spare setDoNotTouch 1 }
        if {[string match *_tie [$spare getName]]} { [[$spare findITerm L] getNet] setDoNotTouch 1 }
    }
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare map: every spare cell where it stands, and the largest distance
# from a row point to the nearest set.
proc write_spare_map {path spares points} {
    global spare_masters spare_tie
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sets {}
    foreach spare $spares {
        if {[string match *_tie [$spare getName]]} { lappend sets [spare_center $spare] }
    }
    lassign [farthest_point $points $sets] worst point
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} { incr cells }
    }
    set lines [list "# generated by flow/core_1ghz/spares.tcl" \
        [format "Spare sets: %d, cells: %d (%.2f%% of the %d cells other than taps)" \
            [llength $sets] [llength $spares] [expr {100.0 * [llength $spares] / $cells}] $cells] \
        "Each set: [join $spare_masters {, }] and its own $spare_tie, which ties every input, the flop's clock too" \
        [format "Largest distance from a row point (2 um grid, SRAMs and halos left out) to the nearest set: %.1f um at (%.1f, %.1f) um" \
            [expr {$worst / $dbu}] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]]
    foreach spare $spares {
        lassign [spare_center $spare] x y
        lappend lines [format "  %s %s %.3f %.3f" [$spare getName] [[$spare getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set map [open $path w]
    puts $map [join $lines "\n"]
    close $map
    puts [lindex $lines 1]
    puts [lindex $lines 3]
}
