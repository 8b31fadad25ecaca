# Checks that stop the flow: constraints, macros and supplies

set check_failures {}

proc check_failed {message} {
    lappend ::check_failures $message
    puts "CHECK FAILED: $message"
}

# Output ports and register data pins that no constraint times. The STA
# also lists a block's pin whose only bound is a set_max_delay from an
# unclocked port (the cores' reset pins); such a pin has a slack and counts
# as timed.
proc check_unconstrained {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    puts $text
    set count 0
    set timed 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} { set object [get_ports -quiet $name] }
        set slack [expr {[llength $object] ? [get_property $object slack_max] : ""}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr timed
        } else {
            incr count
        }
    }
    if {$timed > 0} { puts "Endpoints listed but timed by a path delay: $timed" }
    if {$count > 0} { check_failed "$count unconstrained endpoints" }
    return $count
}

proc check_constraint_queries {unmatched} {
    if {$unmatched > 0} { check_failed "$unmatched constraint queries match nothing" }
}

# Every block is fixed inside the core, unrotated with its pins across M4,
# on the placement grid and clear of the others.
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} { check_failed "macro $name is $status, not fixed" }
        if {[$inst getOrient] ni $allowed_orients} {
            check_failed "macro $name is in [$inst getOrient], not one of $allowed_orients"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            check_failed "macro $name is not inside the core"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} { check_failed "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                check_failed "macro $name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

# Every supply pin of every cell and block is on a supply net of its kind,
# and each supply net is one connected grid.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "Supply pin open: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open > 0} { check_failed "$open supply pins are not on a supply net" }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} { check_failed "grid of $net: $message" }
    }
}

proc finish_checks {} {
    if {[llength $::check_failures] > 0} {
        puts "Flow checks: [llength $::check_failures] failed"
        exit 1
    }
    puts "Flow checks: passed"
}

proc run_flow_checks {unmatched} {
    check_constraint_queries $unmatched
    check_unconstrained
    check_macros {R0 MY}
    check_supplies {VDD VSS}
    finish_checks
}
