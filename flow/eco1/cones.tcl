# The 1.1 cones copied into the routed 1.0 core, and the logic that they
# leave without a load swept away

source [file join [file dirname [info script]] .. core config.tcl]
source $repo/flow/common/scan.tcl
source $repo/flow/eco1/eco.tcl

read_db [stage_file IN_DB ""]
set block [ord::get_db_block]
set db [ord::get_db]
load_base_names

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

# Leaves
# A register is found by its name and read at QN, an SRAM pin and a port by
# theirs, a 1.0 net whose function the cone shares by its name. Constants get
# a tie cell of their own beside the load.
set ties 0
proc resolve {reference} {
    global block tie_masters eco_prefix ties
    lassign $reference kind name pin
    switch $kind {
        net { return [new_net $name] }
        old {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "1.0 net $name is not in the layout" }
            return $net
        }
        reg {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "register $name is not in the layout" }
            set output [register_output $inst]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [new_net "${eco_prefix}q_[incr ties]"]
                $output connect $net
            }
            return $net
        }
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "SRAM $name is not in the layout" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $pin on $name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "${eco_prefix}m_[incr ties]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port $name" }
            return [$port getNet]
        }
        const {
            set tie [odb::dbInst_create $block [master [dict get $tie_masters $name]] "${eco_prefix}tie_[incr ties]"]
            set net [new_net "${eco_prefix}tie_${ties}_out"]
            [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
            return $net
        }
    }
    error "unknown reference $reference"
}

set edits {}
foreach line [read_lines [stage_file EDITS ""]] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend edits $line
}

# Cells first, so that every reference finds its net
set added {}
set rewired {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell {
            lassign $edit - name master_name
            lappend added [odb::dbInst_create $block [master $master_name] $name]
        }
        flop {
            lassign $edit - name master_name clock
            if {[$block findInst $name] ne "NULL"} { error "new register $name is in the layout already" }
            set flop [odb::dbInst_create $block [master $master_name] $name]
            lappend added $flop
            if {$clock ne "clk"} { error "new register $name is clocked by $clock; only clk has leaves to join" }
        }
    }
}

set old_nets {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell {
            lassign $edit - name master_name pins
            set inst [$block findInst $name]
            foreach {pin reference} $pins { connect_pin [$inst findITerm $pin] [resolve $reference] }
        }
        flop {
            lassign $edit - name master_name clock pins output enable
            set flop [$block findInst $name]
            set data [dict get $pins D]
            if {$enable eq ""} {
                connect_pin [$flop findITerm D] [resolve $data]
                continue
            }
            # enable of a clock gate as a hold loop: D = enable ? data : state
            set state [new_net "${eco_prefix}${name}_state_out"]
            set enable_low [new_net "${eco_prefix}${name}_hold_out"]
            set next [new_net "${eco_prefix}${name}_next_out"]
            set inverter [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] "${eco_prefix}${name}_state"]
            connect_pin [$inverter findITerm A] [resolve [list reg $name]]
            connect_pin [$inverter findITerm Y] $state
            set low [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] "${eco_prefix}${name}_hold"]
            connect_pin [$low findITerm A] [resolve $enable]
            connect_pin [$low findITerm Y] $enable_low
            set mux [odb::dbInst_create $block [master AO22x1_ASAP7_75t_R] "${eco_prefix}${name}_next"]
            connect_pin [$mux findITerm A1] [resolve $enable]
            connect_pin [$mux findITerm A2] [resolve $data]
            connect_pin [$mux findITerm B1] $enable_low
            connect_pin [$mux findITerm B2] $state
            connect_pin [$mux findITerm Y] $next
            connect_pin [$flop findITerm D] $next
            lappend added $inverter $low $mux
        }
        rewire {
            lassign $edit - name pin reference
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "changed register $name is not in the layout" }
            set iterm [$inst findITerm $pin]
            lappend old_nets [$iterm getNet]
            connect_pin $iterm [resolve $reference]
            lappend rewired "$name/$pin"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match ${eco_prefix}tie_* [$inst getName]]} { lappend added $inst }
}

# Sweep
# A cell whose outputs drive no pin and no port goes, and the cells before it
# are looked at again. Fillers, taps, ties, registers, clock gates, SRAMs and
# the tree's cells stay whatever they drive.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $inst]} { return 0 }
    if {[regexp {^(FILLER|TAPCELL|TIE|ICG|DECAP)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![sweepable $driver]} continue
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL"} continue
        if {[$iterm isInputSignal]} { lappend inputs $input }
        drop_wire $input
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { lappend queue $input }
}
set emptied 0
foreach net [$block getNets] {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db [stage_file OUT_DB $results/cones.odb]

# Report
set lines [list "# generated by flow/eco1/cones.tcl" "Cells added: [llength $added]"]
foreach inst $added { lappend lines "  added [$inst getName] [[$inst getMaster] getName]" }
lappend lines "Register inputs moved to a new cone: [llength $rewired]"
foreach pin $rewired { lappend lines "  rewired $pin" }
lappend lines "Cells removed: [llength $removed]"
foreach line $removed { lappend lines "  removed $line" }
lappend lines "Nets left without a pin and removed: $emptied"
write_lines [eco_file cones_cells.txt] $lines
puts "Cones: [llength $added] cells added, [llength $rewired] register inputs rewired, [llength $removed] cells removed"
