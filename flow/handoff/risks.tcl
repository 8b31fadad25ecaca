# Known-risk figures of the routed layout, one part and corner a session
# env PART (core: setup at SS and congestion at the SRAM pin faces; flat:
# hold at FF of the cluster's crossings) and OUT; IN_DB, SPEF and
# FLAT_TIMING name other inputs than the build's own

set repo [file normalize [file join [file dirname [info script]] .. ..]]
set part $::env(PART)
set out_file $::env(OUT)
if {$part ni {core flat}} { error "risks: PART must be core or flat, not $part" }

# Distance from a point to a segment, all in the same unit
proc segment_distance {x y segment} {
    lassign $segment x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

# The environment may name the layout settings and constraints of another
# release, as the flat check takes them; those of 1.0 serve otherwise.
proc release_file {variable default} {
    global repo
    if {[info exists ::env($variable)]} { set default $::env($variable) }
    return [file join $repo $default]
}

if {$part eq "core"} {
    source [release_file CORE_FLOW_SETTINGS flow/core/config.tcl]
    source $repo/flow/common/views.tcl
    source $repo/flow/common/macros.tcl
    set_thread_count $threads

    read_views SS
    set db_file [stage_file IN_DB $results/final.odb]
    read_db $db_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Parasitics
    # Sign-off's own extraction is taken where it is newer than the layout;
    # an older one belongs to an earlier layout.
    set spef $repo/build/signoff/ncc_core/parasitics/SS.spef
    if {![file readable $spef] || [file mtime $spef] < [file mtime $db_file]} {
        set spef $results/final.spef
    }
    set spef [stage_file SPEF $spef]

    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_wire_values
    read_spef $spef

    # SRAM roles and pin faces
    # The face is the macro edge nearest its signal pins, over the pins'
    # extent, and the window is the strip of the given depth in front of it.
    set face_depth 5.0
    set depth [expr {round($face_depth * $dbu)}]
    set labels {
        fanin_directory {fan-in directory} fanin_entries {fan-in entries}
        fanout_directory {fan-out directory} fanout_entries {fan-out entries}
        weight_bank {weight bank} state_memory {state memory}
    }
    set srams [dict create]
    dict for {role insts} [find_srams] {
        set engine 0
        foreach inst $insts {
            set label [dict get $labels $role]
            if {$role in {weight_bank state_memory}} {
                append label " $engine"
                incr engine
            }
            lassign {} px0 py0 px1 py1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set box [$iterm getBBox]
                if {$px0 eq ""} {
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
                }
                set px0 [expr {min($px0, [$box xMin])}]
                set py0 [expr {min($py0, [$box yMin])}]
                set px1 [expr {max($px1, [$box xMax])}]
                set py1 [expr {max($py1, [$box yMax])}]
            }
            if {$px0 eq ""} { error "risks: [$inst getName] has no signal pins" }
            set box [$inst getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set gaps [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
                south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
            set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            switch $side {
                west  { set face [list $x0 $py0 $x0 $py1]; set window [list [expr {$x0 - $depth}] $py0 $x0 $py1] }
                east  { set face [list $x1 $py0 $x1 $py1]; set window [list $x1 $py0 [expr {$x1 + $depth}] $py1] }
                south { set face [list $px0 $y0 $px1 $y0]; set window [list $px0 [expr {$y0 - $depth}] $px1 $y0] }
                north { set face [list $px0 $y1 $px1 $y1]; set window [list $px0 $y1 $px1 [expr {$y1 + $depth}]] }
            }
            dict set srams [$inst getName] [dict create label $label side $side face $face \
                window $window outline [list $x0 $y0 $x1 $y1]]
        }
    }

    set out [open $out_file.part w]
    puts $out "Core setup at SS and congestion at the SRAM pin faces"
    puts $out "layout $db_file"
    puts $out "parasitics $spef"
    puts $out ""

    # Worst setup paths
    # One path an endpoint, the 20 worst over all path groups.
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths [list [get_property $path slack] $path]
    }
    set paths [lrange [lsort -real -index 0 $paths] 0 19]
    if {[llength $paths] == 0} { error "risks: no setup path found" }

    # SRAM of a path's pin, or nothing, and the pin's location in microns
    proc pin_sram {pin} {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} { return "" }
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {[dict exists $::srams $name]} { return [dict get $::srams $name label] }
        return ""
    }
    proc pin_location {pin} {
        set name [get_full_name $pin]
        if {[llength [get_ports -quiet $name]]} {
            set box [[[ord::get_db_block] findBTerm $name] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} { error "risks: no location for $name" }
        return [list $x $y]
    }

    puts $out "Worst setup paths (ps), with the SRAMs at their ends and the distance of each end from the nearest SRAM pin face"
    set from_sram 0
    set to_sram 0
    set distances {}
    set start_pins {}
    foreach entry $paths {
        lassign $entry slack path
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_sram [pin_sram $start]
        set end_sram [pin_sram $end]
        if {$start_sram ne ""} { incr from_sram }
        lappend start_pins [get_full_name $start]
        if {$end_sram ne ""} { incr to_sram }
        lassign [pin_location $end] x y
        set nearest ""
        set distance Inf
        dict for {name sram} $srams {
            set gap [segment_distance $x $y [dict get $sram face]]
            if {$gap < $distance} {
                set distance $gap
                set nearest [dict get $sram label]
            }
        }
        set distance [expr {$distance / $dbu}]
        lappend distances $distance
        puts $out [format "%+7.1f  %s%s" $slack [get_full_name $start] \
            [expr {$start_sram eq "" ? "" : " ($start_sram)"}]]
        puts $out [format "         -> %s%s, %.1f um from the %s face" [get_full_name $end] \
            [expr {$end_sram eq "" ? "" : " ($end_sram)"}] $distance $nearest]
    }
    set distances [lsort -real $distances]
    puts $out [format "summary: %d of %d start at an SRAM, %d end at one, %d start pins; median end distance %.1f um" \
        $from_sram [llength $paths] $to_sram [llength [lsort -unique $start_pins]] \
        [lindex $distances [expr {[llength $distances] / 2}]]]
    puts $out ""

    # Global route on a copy
    # The router keeps its gcell usage for a global route only, so the
    # routed wires are taken out of this session's copy of the layout, which
    # is never written, and the nets are routed again with the route stage's
    # layers and adjustments.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file [file rootname $out_file]_congestion.rpt -verbose

    # Usage by layer
    # Usage counts the tracks that wires and obstructions take in a gcell,
    # so the core figure leaves out the gcells under the SRAMs.
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lassign [split $signal_layers -] bottom top
    set tech [ord::get_db_tech]
    set layers {}
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }
    set die [$block getDieArea]
    set columns [list {*}[lrange $xs 1 end] [$die xMax]]
    set rows [list {*}[lrange $ys 1 end] [$die yMax]]
    set areas [dict create core {}]
    dict for {name sram} $srams { dict set areas $name {} }
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $columns $i]) / 2.0}]
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $rows $j]) / 2.0}]
            set under_sram 0
            dict for {name sram} $srams {
                lassign [dict get $sram outline] x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set under_sram 1 }
                lassign [dict get $sram window] x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { dict lappend areas $name [list $i $j] }
            }
            if {!$under_sram} { dict lappend areas core [list $i $j] }
        }
    }

    puts $out [format "Global-route usage (%% of gcell tracks) in the core outside the SRAMs and %.1f um in front of each SRAM pin face" $face_depth]
    set header [format "%-20s %-6s %-27s" area side "window (um)"]
    foreach layer $layers { append header [format " %5s" [$layer getName]] }
    puts $out "$header  gcell layers over capacity"
    set averages {}
    foreach name [dict keys $areas] {
        set cells [dict get $areas $name]
        if {![llength $cells]} { error "risks: no gcell in the window of $name" }
        if {$name eq "core"} {
            set line [format "%-20s %-6s %-27s" "core" "" ""]
        } else {
            lassign [lmap value [dict get $srams $name window] { expr {$value / double($dbu)} }] x0 y0 x1 y1
            set line [format "%-20s %-6s %-27s" [dict get $srams $name label] [dict get $srams $name side] \
                [format "%.1f-%.1f x %.1f-%.1f" $x0 $x1 $y0 $y1]]
        }
        set over 0
        set worst_ratio 0.0
        set worst_layer ""
        foreach layer $layers {
            set capacity 0.0
            set usage 0.0
            foreach cell $cells {
                lassign $cell i j
                set cap [$grid getCapacity $layer $i $j]
                set use [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cap}]
                set usage [expr {$usage + $use}]
                if {$use > $cap} { incr over }
            }
            set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
            append line [format " %5.1f" $percent]
            if {$name eq "core"} {
                dict set averages [$layer getName] $percent
            } else {
                set average [dict get $averages [$layer getName]]
                if {$average <= 0 || $percent <= $worst_ratio * $average} continue
                set worst_ratio [expr {$percent / $average}]
                set worst_layer [$layer getName]
            }
        }
        append line [format "  %d of %d" $over [expr {[llength $cells] * [llength $layers]}]]
        if {$name ne "core"} { append line [format ", %s at %.2f x the core" $worst_layer $worst_ratio] }
        puts $out $line
    }
} else {
    set flat_file [expr {[info exists ::env(FLAT_TIMING)] ? $::env(FLAT_TIMING) : "$repo/build/checks/flat/func_FF.txt"}]
    set cores {u_core_l0 u_core_l1 u_core_l2 u_core_l3 u_core_r0 u_core_r1 u_core_r2 u_core_r3}
    set sdc_files [dict create func [release_file CLUSTER_SDC sdc/ncc_cluster.sdc] \
        shift [release_file CLUSTER_SHIFT_SDC sdc/ncc_cluster_shift.sdc]]
    set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
    set pair_count 3

    # Crossings of the flat timing
    # The session's own inputs are read again, so that the slacks here are
    # those of the flat check. A file without its end line is incomplete.
    set file [open $flat_file]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    if {[lindex $lines end] ne "end"} { error "risks: $flat_file is incomplete" }
    set crossings {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            session { lassign [lrange $line 1 end] mode corner }
            inputs { lassign [lrange $line 1 end] core_netlist cluster_netlist core_spef cluster_spef }
            clocks { set clocks [lindex $line 1] }
            crossing {
                lassign [lrange $line 1 end] side group from to slack start end
                if {$side eq "hold"} { lappend crossings [list $group $from $to $slack $start $end] }
            }
        }
    }
    if {![info exists corner] || ![info exists cluster_spef] || ![llength $crossings]} {
        error "risks: $flat_file has no session, inputs or hold crossings"
    }
    if {$corner ne "FF"} { error "risks: hold is read at FF, and $flat_file is of $corner" }
    if {![info exists clocks] || $clocks ne "propagated"} { error "risks: $flat_file was timed without clock trees" }

    # Pairs with the least slack: mirror links between partner cores, the
    # spine's registers into the cores, and the cores' outputs into the spine
    set chosen {}
    foreach kind {mirror spine_to_core core_to_spine} {
        set candidates {}
        foreach crossing $crossings {
            lassign $crossing group from to
            switch $kind {
                mirror {
                    if {$group ne "core_to_core" || ![regexp {^u_core_([lr])(\d)$} $from -> from_side from_row]
                        || ![regexp {^u_core_([lr])(\d)$} $to -> to_side to_row]
                        || $from_side eq $to_side || $from_row ne $to_row} continue
                }
                spine_to_core { if {$group ne "spine_to_core" || $from ne "spine"} continue }
                core_to_spine { if {$group ne "core_to_spine"} continue }
            }
            lappend candidates [list $kind {*}$crossing]
        }
        if {![llength $candidates]} { error "risks: no $kind crossing in $flat_file" }
        lappend chosen {*}[lrange [lsort -real -index 4 $candidates] 0 [expr {$pair_count - 1}]]
    }

    # Views, netlists and constraints as in the flat check
    set platform $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
    }
    foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
    read_verilog [file join $repo $core_netlist]
    read_verilog [file join $repo $cluster_netlist]
    link_design ncc_cluster
    read_spef [file join $repo $cluster_spef]
    foreach core $cores { read_spef -path $core [file join $repo $core_spef] }

    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files $mode]
    set core_sdc [open [release_file CORE_SDC sdc/ncc_core.sdc]]
    set core_lines [split [read $core_sdc] "\n"]
    close $core_sdc
    set crossing_lines [lsearch -all -inline -regexp $core_lines {_launch|sram_cells}]
    if {[llength $crossing_lines] < 6} { error "risks: the core's crossing exceptions were not found" }
    foreach core $cores {
        foreach line $crossing_lines {
            if {[regexp {get_cells \{([^\}]*)\}} $line -> patterns]} {
                set moved [join [lmap pattern $patterns { string cat $core/ $pattern }]]
                set line [string map [list "\{$patterns\}" "\{$moved\}"] $line]
            }
            eval $line
        }
    }
    set_propagated_clock [all_clocks]

    set out [open $out_file.part w]
    puts $out "Flat hold at $corner, mode $mode: clock paths of the crossings with the least slack"
    puts $out "flat timing $flat_file"
    puts $out ""

    # Clock paths of each pair
    # The expanded report lists the launch clock path down to the start
    # register, then the capture clock path. Their longest common run of
    # pins ends at the point where pessimism is removed.
    set kind_names {mirror "mirror link" spine_to_core "spine to core" core_to_spine "core to spine"}
    foreach pair $chosen {
        lassign $pair kind group from to flat_slack start end
        set start_cell [get_cells -of_objects [get_pins $start]]
        set start_name [get_full_name $start_cell]
        with_output_to_variable text {
            report_checks -path_delay min -from $start_cell -to [get_pins $end] -format full_clock_expanded -digits 1
        }
        set launch {}
        set capture {}
        set section launch
        set slack ""
        set pessimism 0.0
        foreach line [split $text "\n"] {
            if {[regexp {data arrival time} $line]} {
                set section capture
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
                lappend $section [list $pin $time]
            } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
                set pessimism [expr {abs($value)}]
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
                set slack $value
            }
        }
        # The launch clock path ends at the start register's clock pin.
        set end_index [lsearch -exact [lmap point $launch { file dirname [lindex $point 0] }] $start_name]
        if {$slack eq "" || $end_index < 1 || [llength $capture] < 2} {
            error "risks: no clock path read for $start -> $end"
        }
        set launch [lrange $launch 0 $end_index]
        if {abs($slack - $flat_slack) > 0.5} {
            error "risks: $start -> $end reads $slack ps here and $flat_slack ps in the flat timing"
        }
        set common 0
        while {$common < [llength $launch] - 1 && $common < [llength $capture] - 1
               && [lindex $launch $common 0] eq [lindex $capture $common 0]} {
            incr common
        }
        if {$common == 0} { error "risks: the clock paths of $start -> $end share no pin" }
        lassign [lindex $launch [expr {$common - 1}]] common_pin common_early
        set common_late [lindex $capture [expr {$common - 1}] 1]

        puts $out [format "%s %s -> %s, hold %+.1f ps" [dict get $kind_names $kind] $from $to $slack]
        puts $out "  $start -> $end"
        puts $out [format "  common clock path to %s (%.1f ps early, %.1f ps late), pessimism removed %.1f ps" \
            $common_pin $common_early $common_late $pessimism]
        foreach {role branch} [list launch $launch capture $capture] {
            set first [lindex $branch $common 0]
            lassign [lindex $branch end-1] leaf
            lassign [lindex $branch end] sink arrival
            set tap ""
            if {[regexp {^(u_core_[lr]\d)/} $sink -> core]} {
                set inside [lsearch -regexp [lmap point $branch { lindex $point 0 }] "^$core/"]
                set tap ", tap $core/clk behind [file dirname [lindex $branch [expr {$inside - 1}] 0]]"
            }
            puts $out [format "  %-7s branch from %s%s, leaf %s, clock at the register %.1f ps" \
                $role [file dirname $first] $tap [file dirname $leaf] $arrival]
        }
    }
}

puts $out "end"
close $out
file rename -force $out_file.part $out_file
