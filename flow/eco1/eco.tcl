# Release 1.1 ECO sessions: settings and the work that several stages share
# Needs flow/core/config.tcl and flow/common/views.tcl.

set eco_prefix eco1_
set eco_reports [file join $results reports]
file mkdir $eco_reports

# Spares
# About 1% of the 1.0 cells, in sets of one gate of each kind and a flop,
# every set within spare_reach of any point of the rows. The kit has no
# MUX2 cell, so AO22 stands for the 2:1 multiplexer.
set spare_masters {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.01
set spare_reach 20.0

# Density target of the spreading run of the new cells, near that of the
# 1.0 placement (0.62)
set new_cell_density 0.65

# Taps of new cells on 1.0 nets go behind a buffer beside the driver where
# the driver has less setup slack than this at SS, with the new loads at
# their places, or a new load is farther than tap_reach.
set tap_buffer BUFx2_ASAP7_75t_R
set tap_slack 40.0
set tap_reach 15.0

# New flops on one clock leaf at most; more would slow the leaf's edge and
# move its registers' arrival
set leaf_new_flops 2

# Cells placed for the cone copies and ties
set tie_masters {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}

proc eco_file {name} { file join $::eco_reports $name }

proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines { puts $out $line }
    close $out
}

proc read_lines {path} {
    set in [open $path]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    return $lines
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

# Cells and nets of the 1.0 layout, listed once by the base session. Every
# later stage tells the new objects from these.
proc load_base_names {} {
    global base_cells base_nets
    array unset base_cells
    array unset base_nets
    foreach name [read_lines [eco_file base_cells.txt]] { set base_cells($name) 1 }
    foreach name [read_lines [eco_file base_nets.txt]] { set base_nets($name) 1 }
}

proc is_base_inst {inst} { info exists ::base_cells([$inst getName]) }
proc is_base_net {net} { info exists ::base_nets([$net getName]) }

# dont_touch on every 1.0 cell and net, so that repair sizes and buffers new
# cells and nets only. The supply and clock nets are left alone.
proc hold_base {on} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[is_base_inst $inst]} { $inst setDoNotTouch $on }
    }
    foreach net [$block getNets] {
        if {[is_base_net $net] && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch $on }
    }
}

# 1.0 cells LOCKED around a legalization, and back to PLACED after it.
proc lock_base {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_base_inst $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Repair names its cells and nets itself; they take the prefix, so that every
# new object of the ECO can be told by name. Registers keep their
# synthesized names.
proc prefix_new_objects {keep} {
    global eco_prefix
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_base_inst $inst] || [string match ${eco_prefix}* $name] || $name in $keep} continue
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
        $inst rename $eco_prefix$name
        incr renamed
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[is_base_net $net] || [string match ${eco_prefix}* $name] || [$net getBTermCount] > 0} continue
        $net rename $eco_prefix$name
        incr renamed
    }
    return $renamed
}

# Wires go with every change of a net's pins; the route stage routes each
# signal net that has pins on two cells and no wire.
proc drop_wire {net} {
    if {$net eq "NULL"} return
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        drop_wire $old
    }
    $iterm connect $net
    drop_wire $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Registers and their clocks
proc register_output {inst} {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    return $output
}

# Clock arrivals at every register clock pin, as dict corner -> pin -> ps.
proc register_arrivals {} {
    ::clock_arrival::sinks clk
}

proc arrival_figures {arrivals} {
    set values [dict values $arrivals]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc report_register_clock {label} {
    set lines {}
    dict for {corner pins} [register_arrivals] {
        if {$corner ni $::timing_corners} continue
        lassign [arrival_figures $pins] mean low high count
        lappend lines [format "%s %s: mean %.1f ps, min %.1f ps, max %.1f ps over %d register clock pins" \
            $label $corner $mean $low $high $count]
    }
    return $lines
}

# Timing figures for the records
# Worst setup and hold slack of one scene, from the ends report.
proc scene_slack {corner delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -format end -endpoint_count 1 -group_count 1 -digits 1
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no $delay slack found at $corner:\n$text" }
    return $worst
}

proc slack_line {label} {
    set lines {}
    with_output_to_variable tns_text { report_tns -max -digits 1 }
    regexp {(-?[\d.]+)\s*$} [string trim $tns_text] -> tns
    foreach corner $::timing_corners {
        lappend lines [format "%s %s: setup worst slack %s ps, hold worst slack %s ps" \
            $label $corner [scene_slack $corner max] [scene_slack $corner min]]
    }
    lappend lines "$label setup TNS over both corners: $tns ps"
    return $lines
}

proc bank_path {label} {
    set pins [get_pins -quiet {*u_engine.u_bank.u_macro/rd_out*}]
    if {[llength $pins] == 0} { error "no weight bank read pins found" }
    with_output_to_variable text {
        report_checks -from $pins -path_delay max -scenes $::setup_corner -format full_clock -digits 1 -fields {fanout cap slew}
    }
    set slack ?
    regexp {(-?[\d.]+)\s+slack} $text -> slack
    list "$label worst setup path from the weight bank read data at $::setup_corner: slack $slack ps" $text
}
