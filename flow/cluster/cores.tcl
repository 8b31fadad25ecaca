# Core slots of the cluster from the core's LEF, and timing at the core boundary

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}

proc modulo {value pitch} {
    expr {(($value % $pitch) + $pitch) % $pitch}
}

# Cores by query: instances of the core master, named _l<row> or _r<row>.
proc find_cores {} {
    global core_master
    set cores {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $core_master} continue
        if {![regexp {_([lr])([0-9]+)$} [$inst getName] -> side row]} {
            error "core [$inst getName] names no column and row"
        }
        lappend cores [list [$inst getName] [dict get {l left r right} $side] $row]
    }
    return [lsort -index 0 $cores]
}

# Box of a core pin in the master's own coordinates (dbu).
proc core_pin_box {master name} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { error "core has no pin $name" }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Vertical span (dbu) of the core pins whose names match any pattern.
proc core_pin_span {master patterns} {
    set low inf
    set high -inf
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set found 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set found 1 } }
        if {!$found} continue
        lassign [core_pin_box $master $name] x0 y0 x1 y1
        set low [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
    list $low $high
}

# Everything the floorplan and the checks need, in dbu:
#   width height: core size; left right: x of the two columns;
#   bottom pitch: y of row 0 and the row step; channel spine: gaps;
#   core_area die: boxes; m4_offset: y offset of the M4 tracks;
#   vertical_offsets: layer -> x offset of the cluster's vertical tracks;
#   slots: instance -> {x y orient}.
proc core_slots {} {
    global core_master site_width row_height horizontal_pitch core_vertical_tracks
    global margin_x margin_y spine_width channel_target channel_limit core_columns core_rows
    set master [[ord::get_db] findMaster $core_master]
    if {$master eq "NULL"} { error "no LEF for $core_master" }
    set width [$master getWidth]
    set height [$master getHeight]
    set site [dbu $site_width]
    set row [dbu $row_height]
    set pitch_y [dbu $horizontal_pitch]
    foreach {layer offset pitch} $core_vertical_tracks {
        lappend tracks $layer [dbu $offset] [dbu $pitch]
    }

    # The mirrored column needs the site grid of the core to be symmetric.
    if {$width % $site || $height % $row} {
        error "core of [microns $width] x [microns $height] um is off the site grid"
    }

    # x of the left column, on a grid that keeps sites and every track in step
    set grid_x $site
    foreach {layer offset pitch} $tracks { set grid_x [lcm $grid_x $pitch] }
    set left [expr {int(ceil(double([dbu $margin_x]) / $grid_x)) * $grid_x}]

    # Cluster tracks follow the mirrored column, so the right column must
    # land on them too: search the spine width nearest the target.
    set vertical_offsets {}
    foreach {layer offset pitch} $tracks {
        dict set vertical_offsets $layer [modulo [expr {$left + $width - $offset}] $pitch]
    }
    set target [expr {$left + $width + [dbu $spine_width]}]
    set right ""
    for {set step 0} {$step <= $grid_x && $right eq ""} {incr step} {
        foreach x [list [expr {$target - $step}] [expr {$target + $step}]] {
            if {($x - $left) % $site} continue
            set aligned 1
            foreach {layer offset pitch} $tracks {
                if {[modulo [expr {$x + $offset}] $pitch] != [dict get $vertical_offsets $layer]} { set aligned 0 }
            }
            if {$aligned} { set right $x; break }
        }
    }
    if {$right eq ""} { error "no aligned x for the right column near [microns $target] um" }

    # Rows: the step between core origins keeps rows and M4 tracks in step.
    set grid_y [lcm $row $pitch_y]
    set bottom [expr {int(ceil(double([dbu $margin_y]) / $grid_y)) * $grid_y}]
    set step [expr {round(double($height + [dbu $channel_target]) / $grid_y) * $grid_y}]
    if {$step - $height > [dbu $channel_limit]} { incr step -$grid_y }
    if {$step - $height < 0} { incr step $grid_y }
    lassign [core_pin_box $master clk] x0 y0 x1 y1
    set m4_offset [modulo [expr {$bottom + ($y0 + $y1) / 2}] $pitch_y]

    set top [expr {$bottom + ($core_rows - 1) * $step + $height}]
    set core_area [list $left $bottom [expr {$right + $width}] $top]
    set die [list 0 0 [expr {$right + $width + $left}] [expr {$top + $bottom}]]

    set slots {}
    foreach core [find_cores] {
        lassign $core name column row_index
        set x [expr {$column eq "left" ? $left : $right}]
        dict set slots $name [list $x [expr {$bottom + $row_index * $step}] [dict get $core_columns $column]]
    }
    return [dict create width $width height $height left $left right $right \
        bottom $bottom pitch $step channel [expr {$step - $height}] \
        spine [expr {$right - $left - $width}] core_area $core_area die $die \
        m4_offset $m4_offset vertical_offsets $vertical_offsets slots $slots]
}

# Flow check: every core in its slot, fixed, in its column's orientation, with
# the channels and the spine within their limits and every signal pin on an
# M4 track of the cluster.
proc check_core_slots {} {
    global channel_limit
    set plan [core_slots]
    set block [ord::get_db_block]
    if {[dict size [dict get $plan slots]] == 0} { check_failed "no core found" }
    if {[dict get $plan channel] > [dbu $channel_limit]} {
        check_failed "channels of [microns [dict get $plan channel]] um, over $channel_limit um"
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    dict for {name slot} [dict get $plan slots] {
        lassign $slot x y orient
        set inst [$block findInst $name]
        lassign [$inst getLocation] at_x at_y
        if {$at_x != $x || $at_y != $y} {
            check_failed "core $name at [microns $at_x], [microns $at_y], its slot is [microns $x], [microns $y]"
        }
        if {[$inst getOrient] ne $orient} { check_failed "core $name is [$inst getOrient], its column takes $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { check_failed "core $name is not fixed" }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {($centre - $first) % $pitch} { incr off_track }
        }
        if {$off_track} { check_failed "core $name has $off_track pins off the M4 tracks" }
    }
}

# Late slack by endpoint group: the spine's registers, the core pins by
# interface (ev_in from the spine, mir from the partner, ring and scan), and
# the output ports.
proc report_endpoint_groups {} {
    set groups [dict create]
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match u_spine* $name]} { dict lappend groups "spine registers" $pin }
    }
    foreach pin [get_pins -of_objects [get_cells u_core_*] -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk ring_clk}} continue
        regexp {^([a-z]+)_} $port -> interface
        dict lappend groups "core $interface inputs" $pin
    }
    dict set groups "output ports" [all_outputs]
    puts [format "%-22s %9s %10s %12s" "endpoint pins" count "worst ps" "TNS ps"]
    dict for {group pins} $groups {
        set worst inf
        set total 0.0
        set count 0
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} { set total [expr {$total + $slack}] }
            incr count
        }
        puts [format "%-22s %9d %10.1f %12.1f" $group $count $worst $total]
    }
}
