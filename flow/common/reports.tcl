# Placement reports: timing by unit and a density map

# Unit of a cell or pin name: the first level of the hierarchy, or "top".
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return [regsub {\[\d+\]$} $unit {}] }
    return top
}

# Worst late paths, counted by the units that they start and end in.
proc report_paths_by_unit {count file} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
            -format full -fields {fanout cap} -digits 1
    }
    set out [open $file w]
    puts $out $text
    close $out

    set table [dict create]
    set start ""
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            set key "[unit_of $start] -> [unit_of $end]"
        }
        if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            if {![dict exists $table $key]} { dict set table $key [list 0 $slack] }
            lassign [dict get $table $key] paths worst
            dict set table $key [list [incr paths] [expr {min($worst, $slack)}]]
        }
    }
    puts [format "%-44s %6s %10s" "start unit -> end unit" paths "worst ps"]
    foreach {key value} [lsort -stride 2 -real -index {1 1} $table] {
        puts [format "%-44s %6d %10.1f" $key {*}$value]
    }
}

# Standard cell area over free area (without SRAMs) in tiles.
proc report_density_map {tile} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($tile * $dbu)}]
    set columns [expr {int(ceil(double([$core dx]) / $step))}]
    set rows [expr {int(ceil(double([$core dy]) / $step))}]
    for {set i 0} {$i < $columns * $rows} {incr i} {
        set cells($i) 0.0
        set blocked($i) 0.0
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set is_block [[$inst getMaster] isBlock]
        for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $step)}]} \
            {$column < $columns && [$core xMin] + $column * $step < [$box xMax]} {incr column} {
            for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $step)}]} \
                {$row < $rows && [$core yMin] + $row * $step < [$box yMax]} {incr row} {
                set x0 [expr {max([$box xMin], [$core xMin] + $column * $step)}]
                set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step)}]
                set y0 [expr {max([$box yMin], [$core yMin] + $row * $step)}]
                set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $step)}]
                set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
                if {$area <= 0} continue
                if {$is_block} {
                    set blocked([expr {$row * $columns + $column}]) [expr {$blocked([expr {$row * $columns + $column}]) + $area}]
                } else {
                    set cells([expr {$row * $columns + $column}]) [expr {$cells([expr {$row * $columns + $column}]) + $area}]
                }
            }
        }
    }
    puts "Density of cells over free area in $tile um tiles (north up, %; -- is SRAM):"
    set worst 0
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set i [expr {$row * $columns + $column}]
            set width [expr {min($step, [$core xMax] - [$core xMin] - $column * $step)}]
            set height [expr {min($step, [$core yMax] - [$core yMin] - $row * $step)}]
            set free [expr {double($width) * $height - $blocked($i)}]
            if {$free < 0.2 * $width * $height} {
                append line "  --"
            } else {
                set percent [expr {round(100.0 * $cells($i) / $free)}]
                set worst [expr {max($worst, $percent)}]
                append line [format " %3d" $percent]
            }
        }
        puts $line
    }
    puts "Densest tile: $worst%"
    return $worst
}

# Timing at the loaded corner, worst paths by unit, density and area.
proc report_placement {corner target paths_file} {
    estimate_parasitics -placement
    puts "Placed timing at $corner:"
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -digits 1
    with_output_to_variable text { report_worst_slack -max -digits 1 }
    regexp {(-?[\d.]+)\s*$} [string trim $text] -> worst
    puts [format "Setup WNS %.1f ps against the placement target of %.1f ps: %s" \
        [expr {min(0.0, $worst)}] $target [expr {$worst >= $target ? "met" : "missed"}]]
    report_paths_by_unit 200 $paths_file
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock \
        -fields {fanout cap slew} -digits 1
    report_failing_paths -format tsv -max_count 30
    report_design_area
    report_density_map 11.0
}
