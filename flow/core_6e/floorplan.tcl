# ncc_core floorplan: outline, tracks, pins, SRAMs, rows and taps

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/macros.tcl
set_thread_count $threads

# Netlist and constraints
read_views
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values
set_dont_use $dont_use

# Outline
# The rows reach the west and east edges of the die, so the pins sit on the
# row ends and the last state memory is flush with the east edge.
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $core_width [expr {$core_margin + $core_height}]]

# Tracks
# M4 starts at 24 nm, which puts the SRAM pins of both rows on track. M5
# starts at half the width's remainder on its pitch, which makes its tracks
# symmetric about the centre line as well.
set track_pitch 0.048
set track_offset [expr {fmod(0.012 + $core_margin, $track_pitch)}]
set m5_offset [expr {(round($die_width * 1000) % round($track_pitch * 1000)) / 2 / 1000.0}]
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.0 0.045 0.081 0.117 0.153 0.189 0.225} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $track_offset -y_pitch $track_pitch
make_tracks M5 -x_offset $m5_offset -x_pitch $track_pitch -y_offset $track_offset -y_pitch $track_pitch
set_routing_layers -signal $signal_layers

# Pins
# Every pin is on the west edge, on M4. Groups run outwards from clk at the
# midpoint: the mirror link and then ev_in to the north, where the fan-in
# tables stand; ev_out, the ring, resets and scan to the south, beside the
# fan-out tables. A slot is pin_step tracks, and each mir_tx bit takes the
# track next to its mir_rx bit.
set clk_track [expr {int(round(($die_height / 2 - $track_offset) / $track_pitch))}]
set pin_x [expr {$pin_length / 2}]
set pin_size [list $pin_length 0.024]

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc place_group {pins first_track direction} {
    global pin_x pin_size pin_layer track_pitch track_offset pin_step
    set track $first_track
    foreach slot $pins {
        set offset 0
        foreach pin $slot {
            set y [expr {$track_offset + ($track + $direction * $offset) * $track_pitch}]
            place_pin -pin_name $pin -layer $pin_layer -location [list $pin_x $y] -pin_size $pin_size
            incr offset
        }
        incr track [expr {$direction * $pin_step}]
    }
    return $track
}

place_pin -pin_name clk -layer $pin_layer -pin_size $pin_size \
    -location [list $pin_x [expr {$track_offset + $clk_track * $track_pitch}]]

set mirror [list [list mir_tx_valid mir_rx_valid]]
foreach tx [bits mir_tx_data 32] rx [bits mir_rx_data 32] { lappend mirror [list $tx $rx] }
foreach tx [bits mir_tx_credit 5] rx [bits mir_rx_credit 5] { lappend mirror [list $tx $rx] }
set events_in [concat ev_in_valid ev_in_ready [bits ev_in_data 64]]
set events_out [concat ev_out_valid ev_out_ready [bits ev_out_data 64]]
set ring [concat ring_clk ring_in_valid ring_in_ready [bits ring_in_data 8] \
    ring_out_valid ring_out_ready [bits ring_out_data 8]]
set resets {rst_n ring_rst_n}
set scan [concat scan_en [bits scan_in 8] [bits scan_out 8]]

set group_gap [expr {4 * $pin_step}]
set track [expr {$clk_track + $group_gap}]
foreach group [list $mirror $events_in] {
    set track [expr {[place_group $group $track 1] + $group_gap}]
}
set track [expr {$clk_track - $group_gap}]
foreach group [list $events_out $ring $resets $scan] {
    set track [expr {[place_group $group $track -1] - $group_gap}]
}

# SRAMs
# Pins are on the macro's west edge, so R0 faces west and MY faces east. In
# each row, west to east: a directory (MY) and its entry table (R0) face each
# other across the table channel; then each engine is a weight bank and a
# state memory facing the engine's logic across its own channel. Backs
# face backs across the spacing of their obstructions, and the last state
# memory has its back on the east edge. The fan-in tables and the first half
# of the engines sit flush north, the fan-out tables and the rest flush south,
# with the band between them free for the east-west wires.
set srams [find_srams]
set engines [llength [dict get $srams weight_bank]]
set per_row [expr {($engines + 1) / 2}]
set site_width 0.054

proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_microns [$master getWidth]] [to_microns [$master getHeight]]
}

proc snap_up {x} {
    global site_width
    expr {ceil($x / $site_width - 1e-6) * $site_width}
}

# Distance from a macro's lowest M4 pin centre, with the macro at y, down to
# the M4 track below it.
proc pin_track_offset {inst y} {
    global track_offset track_pitch
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                set offset [expr {([to_dbu $y] + $center - [to_dbu $track_offset]) % [to_dbu $track_pitch]}]
                return [to_microns $offset]
            }
        }
    }
    return 0.0
}

# The router reaches a block's pins on M4 tracks only. A macro flush north
# has them there only if its height suits the track pitch, which the 28 um
# state memories do not, so they stand 32 nm below the core edge.
proc put_macro {inst x row orient} {
    global core_height core_margin
    lassign [macro_size $inst] width height
    set y [expr {$row eq "north" ? $core_margin + $core_height - $height : $core_margin}]
    if {$row eq "north"} { set y [expr {$y - [pin_track_offset $inst $y]}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

# Pin faces on two phases of the strap pitch
# The M5 strap pairs must keep clear of every SRAM pin face, and with
# sixteen SRAMs no strap offset cleared faces at free places. The two
# macros flush with the east edge fix two phases of the strap pitch; every
# other SRAM moves to a site at which its pin face takes one of
# them, so that one strap offset clears all faces. A macro moves to the
# nearest such site, east or west, but never closer to the macro before it
# than the spacing of backs.
proc face_offset {inst orient} {
    expr {$orient eq "MY" ? [lindex [macro_size $inst] 0] : 0.0}
}

proc align_face {inst x orient {lowest 0.0}} {
    global face_phases strap_pitch site_width
    set face [expr {$x + [face_offset $inst $orient]}]
    set best {}
    foreach phase $face_phases {
        set steps [expr {round(fmod($phase - $face + 1000 * $strap_pitch, $strap_pitch) / $site_width)}]
        foreach step [list $steps [expr {$steps - round($strap_pitch / $site_width)}]] {
            set aligned [expr {$x + $step * $site_width}]
            if {$aligned < $lowest - 1e-6} continue
            if {![llength $best] || abs($aligned - $x) < abs($best - $x)} { set best $aligned }
        }
    }
    return $best
}

set face_phases {}
foreach row {north south} last [list [lindex [dict get $srams state_memory] [expr {$per_row - 1}]] [lindex [dict get $srams weight_bank] end]] {
    lappend face_phases [expr {fmod($core_width - [lindex [macro_size $last] 0], $strap_pitch)}]
}

set table_x [snap_up $interface_width]
foreach row {north south} prefix {fanin fanout} {
    set directory [dict get $srams ${prefix}_directory]
    set entries [dict get $srams ${prefix}_entries]
    set x [put_macro $directory [align_face $directory $table_x MY $table_x] $row MY]
    set entries_x [snap_up [expr {$x + $table_channel}]]
    set x [put_macro $entries [align_face $entries $entries_x R0 [expr {$x + $table_channel - 1.0}]] $row R0]
    set engine_x($row) $x
}

set slot_width 0.0
foreach bank [lrange [dict get $srams weight_bank] 0 0] memory [lrange [dict get $srams state_memory] 0 0] {
    set slot_width [expr {[lindex [macro_size $bank] 0] + [lindex [macro_size $memory] 0]}]
}
set engine_channel [expr {($core_width - $engine_x(north)) / $per_row - $slot_width - $macro_back_spacing}]
puts [format "Floorplan: table channel %.2f um, engine channel %.2f um" $table_channel $engine_channel]

# The south row takes each engine's pair the other way round, state memory
# (MY) first and weight bank (R0) second, so that a 42 um bank never stands
# over another. With three engine columns the band between stacked banks,
# 26 um, overflowed at global route by 335 tracks on M2 and M4 at the second
# column; a bank over a state memory leaves 40 um.
for {set engine 0} {$engine < $engines} {incr engine} {
    set row [expr {$engine < $per_row ? "north" : "south"}]
    set bank [lindex [dict get $srams weight_bank] $engine]
    set memory [lindex [dict get $srams state_memory] $engine]
    if {$row eq "north"} {
        set pair [list $bank $memory]
    } else {
        set pair [list $memory $bank]
    }
    lassign $pair first second
    set first_x [snap_up [expr {$engine_x($row) + $macro_back_spacing}]]
    set x [put_macro $first [align_face $first $first_x MY [expr {$engine_x($row) + $macro_back_spacing}]] $row MY]
    set second_x [align_face $second [snap_up [expr {$x + $engine_channel}]] R0 [expr {$x + $engine_channel - 2.0}]]
    set second_width [lindex [macro_size $second] 0]
    if {$second_x + $second_width > $core_width || ($engine + 1) % $per_row == 0} {
        set second_x [expr {$core_width - $second_width}]
    }
    set engine_x($row) [put_macro $second $second_x $row R0]
}

# Rows and taps
# Rows are cut back by the halo around every SRAM, which keeps cells off the
# macro edges and leaves the pin side free for its hold buffers.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db [stage_file OUT_DB $results/floorplan.odb]
write_def [stage_file OUT_DEF $results/floorplan.def]
