# Release 1.2: the changed nets routed whole in the scratch layout

source [file join [file dirname [info script]] .. core config.tcl]
set started [clock milliseconds]

proc read_lines {path} {
    set in [open $path]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    return [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}]
}

proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines { puts $out $line }
    close $out
}

proc pin_count {net} { expr {[$net getITermCount] + [$net getBTermCount]} }

# Markers of a router report, each as its nets, box in um and layer. The
# router writes the file even when it finds nothing, so a missing or unread
# report stops the stage.
proc router_markers {report} {
    if {![file exists $report]} { error "no router report $report" }
    set in [open $report]
    set text [read $in]
    close $in
    set markers {}
    foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend markers [list [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }] \
            [list $x0 $y0 $x1 $y1] $layer]
    }
    if {[llength $markers] != [llength [regexp -all -inline -line {^\s*srcs:} $text]]} {
        error "$report holds markers that cannot be read"
    }
    if {[llength $markers] == 0 && [string trim $text] ne ""} { error "$report holds no marker that can be read" }
    return $markers
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def [stage_file IN_DEF ""]
set block [ord::get_db_block]
set reports [stage_file REPORTS ""]

# The nets to route are exactly the planned nets that have two pins or more.
set planned [read_lines [stage_file NETS ""]]
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [pin_count $net] < 2} continue
    if {[$net getWire] ne "NULL"} { error "net [$net getName] has regular wiring in the scratch layout" }
    if {[$net getName] ni $planned} { error "net [$net getName] is open but not planned" }
    lappend routed [$net getName]
}
foreach name $planned {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "planned net $name is missing" }
    if {[$net isSpecial]} { error "planned net $name is held" }
}
puts "Scratch layout: [llength $routed] nets to route"

# The held clock nets keep their rule's wider spacing on the trunk layers:
# each of their wires there is covered by an obstruction as much wider, on
# its two long sides, as the rule's spacing exceeds the layer's. Below,
# where the pins are reached, and at the wires' ends, obstructions shut pins
# in. They stay in this layout; only the routed nets' wiring leaves it.
set trunk_layers {M4 M5}
set obstructions 0
set in [open [stage_file NDR_SPACING ""]]
foreach line [split [string trim [read $in]] "\n"] {
    lassign $line name layer_name extra
    if {$layer_name ni $trunk_layers} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} { error "clock net $name is not held" }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach special [$net getSWires] {
        foreach shape [$special getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
            set across_x [expr {[$shape getDX] < [$shape getDY] ? $extra : 0}]
            set across_y [expr {$across_x ? 0 : $extra}]
            odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $across_x}] [expr {[$shape yMin] - $across_y}] \
                [expr {[$shape xMax] + $across_x}] [expr {[$shape yMax] + $across_y}]
            incr obstructions
        }
    }
}
close $in
puts "Obstructions for the clock nets' spacing: $obstructions"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routing, and neighbours released
# A net that a marker names beside a changed net is held wiring in the way.
# It loses its wiring, becomes a regular net again and is routed whole in
# the next pass. Clock and supply nets are never released, and a pass that
# would release more than max_released neighbours stops the stage.
set max_released 30
set released {}
set releases {}

# Held signal and clock nets with a shape in a box (database units) on the
# given layers, vias included
proc held_nets_in {x0 y0 x1 y1 layers} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set inside 0
        foreach special [$net getSWires] {
            foreach shape [$special getWires] {
                if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
                if {![$shape isVia] && [[$shape getTechLayer] getName] ni $layers} continue
                set inside 1
                break
            }
            if {$inside} break
        }
        if {$inside} { lappend found [$net getName] }
    }
    return $found
}

# Nets over a pin, on the layers that reach it
proc blocking_nets {iterm} {
    set box [$iterm getBBox]
    held_nets_in [$box xMin] [$box yMin] [$box xMax] [$box yMax] {M1 M2 M3}
}

# Nets beside a marker on its layer, within a halo (um); a marker on a cut
# layer takes the metal layers on either side
set marker_halo 0.05
proc nets_near {box layer} {
    global marker_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set halo [expr {round($marker_halo * $dbu)}]
    set layers [expr {[regexp {^V(\d+)$} $layer -> level] ? [list M$level M[expr {$level + 1}]] : [list $layer]}]
    held_nets_in [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] $layers
}

set again 0
set retried 0
for {set pass 1} {1} {incr pass} {
    if {!$again} { global_route -congestion_report_file $reports/route_congestion_$pass.rpt }
    set again 0
    set wanted {}
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc_$pass.rpt -droute_end_iter $route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        # A new pin that held wires shut in: the nets over it are released.
        # The error names no pin, which the router's messages do.
        if {$message ne "DRT-0073"} { error $message }
        set found [regexp -all -inline {No access point for (\S+)/(\S+) } $log]
        if {[llength $found] == 0} { error "DRT-0073 without a pin in the router's messages" }
        lassign [lrange $found end-2 end] - inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set wanted [blocking_nets $iterm]
        set reason "no access to $inst_name/$pin_name"
        puts "Pass $pass: $reason under held nets $wanted"
        if {[llength $wanted] == 0} { error "no held net lies over $inst_name/$pin_name: $message" }
    } else {
        # Markers among held wires and obstructions alone belong to this
        # layout only, and the final check sees the real one.
        set markers {}
        set scratch_only 0
        foreach marker [router_markers $reports/route_drc_$pass.rpt] {
            set routed_nets [lmap name [lindex $marker 0] { expr {[[$block findNet $name] isSpecial] ? [continue] : $name} }]
            if {[llength $routed_nets] == 0} { incr scratch_only; continue }
            lappend markers $marker
        }
        puts "Pass $pass: [llength $markers] router markers on routed nets, $scratch_only among held wires alone"
        if {[llength $markers] == 0} break
        foreach marker $markers {
            foreach name [lindex $marker 0] {
                set net [$block findNet $name]
                if {$net eq "NULL" || ![$net isSpecial] || $name in $wanted} continue
                lappend wanted $name
            }
        }
        set reason "[llength $markers] markers naming them"
        # Markers between routed nets alone: the router goes on from its
        # wires twice, and then the held nets beside the markers are released.
        if {[llength $wanted] == 0 && $retried < 2} {
            incr retried
            set again 1
            continue
        }
        if {[llength $wanted] == 0} {
            foreach marker $markers {
                foreach name [nets_near [lindex $marker 1] [lindex $marker 2]] {
                    if {$name ni $wanted} { lappend wanted $name }
                }
            }
            set reason "[llength $markers] markers between routed nets after [expr {$retried + 1}] calls, held nets beside them"
            puts "Pass $pass: held nets beside the markers: $wanted"
            if {[llength $wanted] == 0} { error "pass $pass left [llength $markers] markers with no held net beside them" }
        }
        set retried 0
    }
    set kept [lmap name $wanted { expr {[[$block findNet $name] getSigType] eq "SIGNAL" ? [continue] : $name} }]
    set wanted [lmap name $wanted { expr {$name in $kept ? [continue] : $name} }]
    if {[llength $kept] > 0} { puts "Pass $pass keeps held clock nets $kept" }
    if {[llength $wanted] == 0} { error "pass $pass: only clock nets are in the way ($kept), which are never released" }
    if {[llength $released] + [llength $wanted] > $max_released} {
        error "routing would release [expr {[llength $released] + [llength $wanted]}] neighbours, more than $max_released: [concat $released $wanted]"
    }
    foreach name $wanted {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        $net clearSpecial
        lappend released $name
    }
    puts "Pass $pass released [llength $wanted] neighbours: $wanted"
    lappend releases "Pass $pass released [join $wanted {, }] ($reason)"
}

# Report
set lines [list "# generated by flow/eco2/route.tcl" "Changed nets routed whole in the scratch layout, every other net held" ""]
lappend lines [format "%-22s %5s %10s" net pins "wire um"]
set total 0.0
foreach name [concat $routed $released] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set total [expr {$total + $length}]
    lappend lines [format "%-22s %5d %10.2f%s" $name [pin_count $net] $length [expr {$name in $released ? "  released" : ""}]]
    if {$wire eq "NULL"} { error "net $name was not routed" }
}
lappend lines "" [format "Nets routed: %d changed, %d released neighbours, %.1f um of wire" [llength $routed] [llength $released] $total]
lappend lines "Passes: $pass; router markers on routed nets after the last: 0, among held wires alone: $scratch_only" {*}$releases
lappend lines [format "Run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
write_lines $reports/route.rpt $lines
puts [join [lrange $lines [expr {[llength $routed] + [llength $released] + 4}] end] "\n"]

write_lines [stage_file OUT_RELEASED ""] [concat [list "# generated by flow/eco2/route.tcl"] $released]
write_def [stage_file OUT_DEF ""]
