# ncc_cluster floorplan: outline, core slots, tracks, pins, fences, rows and taps

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/cluster/cores.tcl
set_thread_count $threads

# Netlist and constraints
read_views
read_lef $core_lef
read_liberty $core_lib
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values
set_dont_use $dont_use

# Outline
set plan [core_slots]
set die [dict get $plan die]
set core_area [dict get $plan core_area]
initialize_floorplan -site $site \
    -die_area [lmap value $die { microns $value }] \
    -core_area [lmap value $core_area { microns $value }]
puts [format "Floorplan: die %.3f x %.3f um, cores %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    [microns [lindex $die 2]] [microns [lindex $die 3]] \
    [microns [dict get $plan width]] [microns [dict get $plan height]] \
    [microns [dict get $plan spine]] [microns [dict get $plan channel]]]

# Tracks
# The vertical tracks follow the mirrored column and the M4 tracks the core
# pins, so both columns meet the cluster's wires on track.
set vertical [dict get $plan vertical_offsets]
set m4_offset [microns [dict get $plan m4_offset]]
make_tracks M1 -x_offset [microns [dict get $vertical M1]] -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.0 0.045 0.081 0.117 0.153 0.189 0.225} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset [microns [dict get $vertical M3]] -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048
make_tracks M5 -x_offset [microns [dict get $vertical M5]] -x_pitch 0.048 -y_offset $m4_offset -y_pitch 0.048
make_tracks M6 -x_offset [microns [dict get $vertical M5]] -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $signal_layers

# Cores
dict for {name slot} [dict get $plan slots] {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "Core %s at %.3f, %.3f %s" $name [microns $x] [microns $y] $orient]
}

# Pins
set block [ord::get_db_block]
set die_width [microns [lindex $die 2]]
set die_height [microns [lindex $die 3]]
set spine_centre [microns [expr {[dict get $plan left] + [dict get $plan width] + [dict get $plan spine] / 2}]]

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc track_near {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set positions [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set target [dbu $position]
    set best [lindex $positions 0]
    foreach value $positions {
        if {abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}

# Pins on one edge, every step tracks from the track nearest start, moving
# in direction (+1 or -1) along the edge.
proc edge_pins {pins edge layer start step direction} {
    global pin_depth die_width die_height
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [microns [$tech_layer getWidth]]
    set pitch [microns [$tech_layer getPitch]]
    set position [microns [track_near $layer $start]]
    foreach pin $pins {
        switch $edge {
            south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set position [expr {$position + $direction * $step * $pitch}]
    }
}

proc mesh_pins {side direction} {
    list [concat mesh_${side}_${direction}_valid [bits mesh_${side}_${direction}_data 64] mesh_${side}_${direction}_ready]
}

# N and S mesh ports at the spine's ends, inputs west of the centre line
set half_gap [expr {2 * [microns [[[ord::get_db_tech] findLayer $mesh_ns_layer] getPitch]]}]
foreach {side edge} {n north s south} {
    edge_pins [lreverse [lindex [mesh_pins $side in] 0]] $edge $mesh_ns_layer [expr {$spine_centre - $half_gap}] $mesh_ns_step -1
    edge_pins [lindex [mesh_pins $side out] 0] $edge $mesh_ns_layer [expr {$spine_centre + $half_gap}] $mesh_ns_step 1
}

# E and W mesh ports at mid-height, centred on the middle channel, inputs north
set middle [microns [expr {[dict get $plan bottom] + ($core_rows / 2) * [dict get $plan pitch] - [dict get $plan channel] / 2}]]
set half_gap [expr {2 * [microns [[[ord::get_db_tech] findLayer $mesh_ew_layer] getPitch]]}]
foreach {side edge} {e east w west} {
    edge_pins [lindex [mesh_pins $side in] 0] $edge $mesh_ew_layer [expr {$middle + $half_gap}] $mesh_ew_step 1
    edge_pins [lreverse [lindex [mesh_pins $side out] 0]] $edge $mesh_ew_layer [expr {$middle - $half_gap}] $mesh_ew_step -1
}

# Clock, resets, ring and scan on the south edge, clk on the centre line.
# The left cores' scan ports go west of clk, the right cores' east.
proc scan_pairs {first count} {
    set pins {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $pins
}
set south_pitch [microns [[[ord::get_db_tech] findLayer $south_layer] getPitch]]
edge_pins clk south $south_layer $spine_centre 1 1
set west_side [concat rst_n scan_en [scan_pairs 0 $scan_chains] ring_rst_n ring_clk \
    ring_in_valid ring_in_ready [bits ring_in_data 8]]
set east_side [concat ring_out_valid ring_out_ready [bits ring_out_data 8]]
set first_core_chain $scan_chains
foreach core $core_chain_order {
    set pairs [scan_pairs $first_core_chain $core_scan_chains]
    if {[string match *_l* $core]} { set west_side [concat $west_side $pairs] } else { set east_side [concat $east_side $pairs] }
    incr first_core_chain $core_scan_chains
}
edge_pins $west_side south $south_layer [expr {$spine_centre - $south_step * $south_pitch}] $south_step -1
edge_pins $east_side south $south_layer [expr {$spine_centre + $south_step * $south_pitch}] $south_step 1

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { error "ports without a pin: [lrange $unplaced 0 9]" }

# Fences
# Only the named registers may stand in a fence, and they must stand there.
# Patterns match the names as the netlist writes them, without the
# escapes that the database keeps before brackets.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "fence $name matches no instance" }
    puts [format "Fence %s: %d cells in %.2f, %.2f, %.2f, %.2f" $name $members {*}[lmap value $box { microns $value }]]
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }

set master [[ord::get_db] findMaster $core_master]
set halo [dbu $core_halo]
set depth [dbu $core_fence_width]
lassign [core_pin_span $master {ev_in_* ev_out_*}] pins_low pins_high
set mask 0
foreach core $core_chain_order {
    lassign [dict get $plan slots $core] x y orient
    if {$orient eq "MY"} {
        set x0 [expr {$x + [dict get $plan width] + $halo}]
    } else {
        set x0 [expr {$x - $halo - $depth}]
    }
    set box [list $x0 [expr {$y + $pins_low - [dbu $core_fence_pad]}] \
        [expr {$x0 + $depth}] [expr {$y + $pins_high + [dbu $core_fence_pad]}]]
    set patterns {}
    foreach unit {u_distributor u_merge} {
        lappend patterns [escaped "u_spine.$unit.g_core\[$mask\]."]* [escaped "u_spine.$unit.core_valid\[$mask\]"]*
    }
    fence fence_$core $box $patterns
    incr mask
}

lassign $core_area area_x0 area_y0 area_x1 area_y1
set centre [dbu $spine_centre]
set length [dbu $mesh_fence_length]
set depth [dbu $mesh_fence_depth]
set channel_y0 [expr {$area_y0 + ($core_rows / 2 - 1) * [dict get $plan pitch] + [dict get $plan height] + $halo}]
set channel_y1 [expr {$area_y0 + ($core_rows / 2) * [dict get $plan pitch] - $halo}]
fence fence_out_north [list [expr {$centre - $length / 2}] [expr {$area_y1 - $depth}] [expr {$centre + $length / 2}] $area_y1] \
    [list u_spine.u_router.u_out_north.*]
fence fence_out_south [list [expr {$centre - $length / 2}] $area_y0 [expr {$centre + $length / 2}] [expr {$area_y0 + $depth}]] \
    [list u_spine.u_router.u_out_south.*]
fence fence_out_east [list [expr {$area_x1 - $length}] $channel_y0 $area_x1 $channel_y1] \
    [list u_spine.u_router.u_out_east.*]
fence fence_out_west [list $area_x0 $channel_y0 [expr {$area_x0 + $length}] $channel_y1] \
    [list u_spine.u_router.u_out_west.*]

# Rows and taps
# The halo keeps cells off the cores' pin edges, where the wires from the
# spine land.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $core_halo -halo_width_y $core_halo

report_design_area
write_db [stage_file OUT_DB $results/floorplan.odb]
write_def [stage_file OUT_DEF $results/floorplan.def]
