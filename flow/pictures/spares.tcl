# Layout picture with the spare sets of a spare map marked, free and used apart

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Spare sets and the state of each spare, from the map
set sets {}
set states [dict create]
set set_used [dict create]
set ties [dict create]
set file [open $::env(SPARE_MAP)]
foreach line [split [read $file] \n] {
    if {[regexp {^set (\d+) at [-\d.]+ [-\d.]+ um \(cells from ([-\d.]+) ([-\d.]+) to ([-\d.]+) ([-\d.]+)\), tie (\S+) on } \
            $line -> number left bottom right top tie]} {
        lappend sets [list $number $left $bottom $right $top]
        dict set set_used $number 0
        dict set ties $tie $number
    } elseif {[regexp {^  (\S+)\s+\S+\s+[-\d.]+\s+[-\d.]+\s+(free|used)} $line -> name state]} {
        if {![llength $sets]} { error "spare $name before any set in $::env(SPARE_MAP)" }
        dict set states $name $state
        if {$state eq "used"} { dict set set_used [lindex $sets end 0] 1 }
    }
}
close $file
if {![llength $sets]} { error "no spare set in $::env(SPARE_MAP)" }
foreach name [concat [dict keys $states] [dict keys $ties]] {
    if {[$block findInst $name] eq "NULL"} { error "spare $name of the map is not in $::env(DEF)" }
}

# The ECO's cells: logic cells whose names match, spares aside
set eco_cells {}
if {[info exists ::env(ECO_CELLS)]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set type [[$inst getMaster] getType]
        if {[dict exists $states $name] || [dict exists $ties $name] || $type in {CORE_SPACER CORE_WELLTAP BLOCK}} continue
        foreach pattern $::env(ECO_CELLS) {
            if {[string match $pattern $name]} { lappend eco_cells $name; break }
        }
    }
    if {![llength $eco_cells]} { error "no cell matches ECO_CELLS" }
}

# View, with a strip below it for the legend
# ZOOM_USED narrows the view to the sets with a used spare, grown by that
# many um, so that the spares of a set can be told apart.
lassign [ord::get_die_area] x0 y0 x1 y1
if {[info exists ::env(ZOOM_USED)]} {
    set used_sets [lmap item $sets { if {![dict get $set_used [lindex $item 0]]} continue; set item }]
    if {![llength $used_sets]} { error "ZOOM_USED, but no set has a used spare" }
    set grow $::env(ZOOM_USED)
    set x0 [expr {[tcl::mathfunc::min {*}[lmap item $used_sets { lindex $item 1 }]] - $grow}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap item $used_sets { lindex $item 2 }]] - $grow}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap item $used_sets { lindex $item 3 }]] + $grow}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap item $used_sets { lindex $item 4 }]] + $grow}]
}
set margin [expr {0.01 * max($x1 - $x0, $y1 - $y0)}]
set strip [expr {0.07 * ($y1 - $y0)}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $strip}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 700}]
set text_size [expr {[info exists ::env(TEXT_SIZE)] ? $::env(TEXT_SIZE) : 9}]

# Highlight groups 0, 1 and 4 are drawn green, yellow and red.
set free_group 0
set eco_group 1
set used_group 4

file delete -force $::env(PNG)
gui::show {
    gui::set_display_controls {Shape Types/Special Routing/*} visible false
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false
    gui::set_display_controls {Misc/Instances/Blockages} visible false
    gui::set_display_controls {Layers/*} visible false

    # Only the marked standard cells are drawn, because the set numbers
    # cannot be read over the others.
    gui::set_display_controls {Instances/StdCells/*} visible false

    foreach name $eco_cells { gui::highlight_inst $name $eco_group }
    dict for {name state} $states {
        gui::highlight_inst $name [expr {$state eq "used" ? $used_group : $free_group}]
    }
    dict for {name number} $ties {
        gui::highlight_inst $name [expr {[dict get $set_used $number] ? $used_group : $free_group}]
    }

    # Set numbers beside their sets, on the side towards the middle
    set middle [expr {($x0 + $x1) / 2}]
    set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2.0 / [$block getDbUnitsPerMicron]}]
    foreach item $sets {
        lassign $item number left bottom right top
        set color [expr {[dict get $set_used $number] ? "red" : "green"}]
        set y [expr {($bottom + $top) / 2 + $half_row}]
        if {$left < $middle} {
            gui::add_label [expr {$right + 1.0}] $y $number "left center" $color $text_size
        } else {
            gui::add_label [expr {$left - 0.4}] $y $number "right center" $color $text_size
        }
    }

    # Legend
    set legend_y [expr {$y0 - 0.3 * $strip}]
    gui::add_label $x0 $legend_y "green: free spare" "left center" green $text_size
    gui::add_label [expr {$x0 + 0.24 * ($x1 - $x0)}] $legend_y "red: used spare" "left center" red $text_size
    if {[llength $eco_cells]} {
        set eco_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "ECO cells"}]
        gui::add_label [expr {$x0 + 0.46 * ($x1 - $x0)}] $legend_y "yellow: $eco_label" "left center" yellow $text_size
    }
    set used [llength [lsearch -all [dict values $states] used]]
    set caption "$::env(CAPTION): [llength $sets] spare sets, [dict size $states] spares ([expr {[dict size $states] - $used}] free, $used used)"
    if {[llength $eco_cells]} { append caption ", [llength $eco_cells] ECO cells" }
    gui::add_label $x0 [expr {$y0 - 0.72 * $strip}] $caption "left center" white $text_size

    save_image -area $area -width $width $::env(PNG)
} false
if {![file exists $::env(PNG)]} { error "no picture written to $::env(PNG)" }
puts "[llength $sets] spare sets, [dict size $states] spares, [llength $eco_cells] ECO cells marked"
