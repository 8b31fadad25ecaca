# ncc_core power grid: M1 and M2 rails, M5 straps as supply pins, SRAM grids

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db [stage_file IN_DB $results/floorplan.odb]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset
# Pin faces are the west edges of R0 SRAMs and the east edges of MY ones.
# Offsets run over the M5 tracks of one pitch. Of those that keep every pair
# strap_pin_clearance from each pin face, the one that lands the most pairs
# on the supply bars of the worst-fed SRAM is taken, then the one furthest
# from the faces: an SRAM fed by a single pair read 1.15% of drop against
# the core's 1.0%.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set bar_x0 [$master getWidth]
    set bar_x1 0
    foreach mpin [[$master findMTerm VDD] getMPins] {
        foreach box [$mpin getGeometry] {
            set bar_x0 [expr {min($bar_x0, [$box xMin])}]
            set bar_x1 [expr {max($bar_x1, [$box xMax])}]
        }
    }
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set face [expr {$mirrored ? [$box xMax] : [$box xMin]}]
    if {$mirrored} {
        lassign [list [expr {[$master getWidth] - $bar_x1}] [expr {[$master getWidth] - $bar_x0}]] bar_x0 bar_x1
    }
    lappend srams [lmap value [list $face [expr {[$box xMin] + $bar_x0}] [expr {[$box xMin] + $bar_x1}]] {
        expr {double($value) / $units}
    }]
}
set track_pitch 0.048
set m5_offset [expr {(round($die_width * 1000) % round($track_pitch * 1000)) / 2 / 1000.0}]
set pair_low [expr {-$strap_width / 2}]
set pair_high [expr {1.5 * $strap_width + $strap_spacing}]
set best {}
for {set offset $m5_offset} {$offset < $strap_pitch} {set offset [expr {$offset + $track_pitch}]} {
    set clearance $strap_pitch
    set fed 1000
    foreach sram $srams {
        lassign $sram face bar_x0 bar_x1
        set position [expr {fmod($face - $offset - $pair_low + 100 * $strap_pitch, $strap_pitch)}]
        set span [expr {$pair_high - $pair_low}]
        set distance [expr {$position < $span ? 0.0 : min($position - $span, $strap_pitch - $position)}]
        set clearance [expr {min($clearance, $distance)}]
        set pairs 0
        set first [expr {int(floor(($bar_x0 - $offset) / $strap_pitch))}]
        for {set index $first} {$index <= $first + 4} {incr index} {
            set x [expr {$offset + $index * $strap_pitch}]
            if {$x + $pair_low >= $bar_x0 && $x + $pair_high <= $bar_x1} { incr pairs }
        }
        set fed [expr {min($fed, $pairs)}]
    }
    if {$clearance < $strap_pin_clearance} continue
    set score [list $fed $clearance]
    if {![llength $best] || [lindex $score 0] > [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1] + 1e-6)} {
        set best [list $fed $clearance $offset]
    }
}
if {![llength $best]} {
    error [format "no strap offset keeps %.1f um from every SRAM pin face" $strap_pin_clearance]
}
lassign $best fed clearance strap_offset
puts [format "Strap offset %.3f um: %.3f um clear of %d SRAM pin faces, at least %d pairs on each SRAM's bars" \
    $strap_offset $clearance [llength $srams] $fed]
set strap_offset [format %.3f $strap_offset]

# Core grid
# The cluster's M6 and M7 straps land on the M5 straps, which are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Stacked vias get an explicit cut pitch, since the default arrays are closer
# than the deck allows on the upper cut layers.
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch $via_cut_pitch

# SRAM grids
# The SRAMs have their supply on horizontal M4 bars; the M5 straps that cross
# them take them down by vias.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -cut_pitch $via_cut_pitch

pdngen -failed_via_report $results/pdn_failed_vias.rpt

# Supply pins
# pdngen also makes pins of the M1 and M2 rail ends on the west and east
# edges. We keep only the M5 straps as pins, so that the abstract offers the
# cluster no supply pin among the signal pins.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} continue
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $pin {*}$box }
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file OUT_DB $results/pdn.odb]
write_def [stage_file OUT_DEF $results/pdn.def]
