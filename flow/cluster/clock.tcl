# Clock tree queries and placement shared by the H-tree, tree and routing stages

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside_fence {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
        }
    }
    return 0
}

# Puts a cell with its centre on the site nearest x in the row that holds y,
# in that row's orientation, and fixes it so that legalization moves the
# logic around it instead. Rows inside a fence are skipped northwards.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} continue
        if {[$box yMax] <= $y} continue
        if {[inside_fence $x [expr {([$box yMin] + [$box yMax]) / 2}]]} continue
        if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} { set best $row }
    }
    if {$best eq ""} { error "no row for [$inst getName] at [microns $x], [microns $y]" }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set origin [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $origin [$box yMin]
    $inst setPlacementStatus FIRM
}

# Clock arrival at a pin, midway between early and late, at the loaded
# corner or the one named.
proc clock_arrival {pin {corner ""}} {
    set options [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The core's own insertion delay at a corner, midway between the early and
# late clock tree paths that its view gives on clk, at the tap's slew. A
# view timed with ideal clocks gives scalars of 0.
proc core_insertion {corner slew} {
    mean [core_clock_paths $corner $slew]
}

# The early and late clock tree paths of the core's view on clk, at a slew.
proc core_clock_paths {corner slew} {
    global core_views
    set lib_file $core_views/ncc_core_[dict get {SS slow TT typical FF fast} $corner].lib
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
        if {![regexp -start $start $pattern $text -> template table]} {
            error "$lib_file gives no $type on clk"
        }
        set table [split $table ,]
        if {$template eq "scalar"} {
            lappend values [lindex $table 0]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
        if {![regexp $pattern $text -> index]} { error "$lib_file has no template $template" }
        lappend values [interpolate [split $index ,] $table $slew]
    }
    return $values
}

proc interpolate {index table x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $table $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Tap arrivals, their spread, and the latency of the spine's registers on
# each leaf net of the H-tree.
proc report_htree {{corner ""}} {
    set taps {}
    foreach core [find_cores] {
        set pin [lindex $core 0]/clk
        set arrival [clock_arrival $pin $corner]
        lappend taps $arrival
        puts [format "Tap %-12s %7.1f ps" $pin $arrival]
    }
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts [format "Taps: pin to tap %.1f to %.1f ps, spread %.1f ps" \
        [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $spread]
    set all {}
    foreach net [lsort [leaf_nets]] {
        set arrivals [lmap pin [leaf_registers $net] { clock_arrival $pin $corner }]
        if {[llength $arrivals] == 0} continue
        lappend all {*}$arrivals
        puts [format "Leaf %-20s %5d registers, latency %.1f to %.1f ps, mean %.1f ps" $net [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
    if {[llength $all]} {
        set insertion [core_insertion [expr {$corner eq "" ? $::setup_corner : $corner}] [tap_slew]]
        set core [expr {[mean $taps] + $insertion}]
        puts [format "Spine registers: latency %.1f to %.1f ps, mean %.1f ps, against %.1f ps at the cores' registers" \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $core]
    }
    list [mean $taps] $spread
}

proc tap_slew {} {
    set slews [lmap core [find_cores] { get_property [get_pins [lindex $core 0]/clk] slew_max }]
    mean $slews
}

proc leaf_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clk_spine_* [$net getName]]} { lappend names [$net getName] }
    }
    return $names
}

# Register clock pins whose clock comes from a leaf net, through the tree
# that was built below it and through clock gates.
proc leaf_registers {net_name} {
    set pins {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                lappend nets [[$inst findITerm $output] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# One line a clock gate of the spine into a file: its registers, their box,
# the gate's distance from their middle and the worst clock slew at them over
# the loaded corners. The log gets the worst of each.
proc report_clock_gates {file} {
    set out [open $file w]
    puts $out [format "%-24s %-22s %9s %-34s %9s %8s" gate cell registers "register box (um)" "away (um)" "slew ps"]
    set count 0
    set farthest 0.0
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
        lassign [pin_centre [$inst findITerm GCLK]] x y
        set distance [microns [expr {abs($x - [mean $xs]) + abs($y - [mean $ys])}]]
        set slew [tcl::mathfunc::max {*}[lmap iterm $loads {
            get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
        }]]
        set box [format "%.1f %.1f %.1f %.1f" {*}[lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { microns $value }]]
        puts $out [format "%-24s %-22s %9d %-34s %9.1f %8.1f" [$inst getName] [[$inst getMaster] getName] [llength $loads] $box $distance $slew]
        incr count
        set farthest [expr {max($farthest, $distance)}]
        set worst [expr {max($worst, $slew)}]
    }
    close $out
    puts [format "Clock gates: %d, the farthest %.1f um from its registers, worst slew at a register %.1f ps" $count $farthest $worst]
}
