# Register queries for scan: clock domains, synchronizers and chain order

# Plain flops with a scan twin, and the twin of each master.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[RLS]+)$} $master_name -> edge drive suffix]} {
        return "SDF${edge}x${drive}_$suffix"
    }
    if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[RLS]+)$} $master_name -> edge suffix]} {
        return "SDF${edge}x4_$suffix"
    }
    return ""
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

# Repair and the clock tree use the CK buffers and inverters too.
proc is_repeater {inst} {
    regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(CK)?INV} [[$inst getMaster] getName]
}

# The cell pin or port that drives a net, passed back through repeaters.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list pin $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# Name of the clock port behind a register's clock pin, through the clock
# gates and repeaters, with the active edge. An SRAM's outputs follow clk,
# or rclk in the register files.
proc clock_domain {inst} {
    set pin NULL
    foreach name {CLK clk rclk} {
        if {$pin eq "NULL"} { set pin [$inst findITerm $name] }
    }
    if {$pin eq "NULL"} { return unclocked }
    set net [$pin getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set falling [expr {[regexp {^(DFF|SDF)L} [[$inst getMaster] getName]] ^ $inverted}]
                return "[$bterm getName][expr {$falling ? {/fall} : {}}]"
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_inverter $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return unclocked
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    $output getNet
}

# Input pins on a net and behind its repeaters.
proc loads_behind_repeaters {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set loads [concat $loads [loads_behind_repeaters [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Registers and input ports within depth cells before a net. Buffers and
# inverters do not count as cells, since synthesis strings them on a reset
# of high fanout.
proc fanin_registers {net depth} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [list register $inst]
        } elseif {[is_repeater $inst]} {
            set found [concat $found [fanin_registers [[$inst findITerm A] getNet] $depth]]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set found [concat $found [fanin_registers [$input getNet] [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $found
}

# Register inputs and output ports within depth cells behind a net, again
# through buffers and inverters.
proc fanout_registers {net depth} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [list register $iterm]
        } elseif {[is_repeater $inst]} {
            set found [concat $found [fanout_registers [[$inst findITerm Y] getNet] $depth]]
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [concat $found [fanout_registers [$output getNet] [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $found
}

# Synchronizer stages by structure. A first stage has a register of another
# clock, or an asynchronous input, within two cells before its D, at most one
# other source there (its reset) and no path back from itself, and within two
# cells behind it nothing but the D of one register of its own clock, the
# second stage. The gates of a synchronous reset are why two cells are
# allowed; the other rules keep out data registers that take a crossing word
# under an enable. Flops behind the asynchronous reset stages of a reset
# synchronizer count as its stages too.
# Returns a dict instance name -> 1 (first stage) or 2 (later stage).
proc find_synchronizers {async_ports} {
    set stages [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        if {[string match DFFASR* [[$inst getMaster] getName]]} {
            dict set stages [$inst getName] 1
            continue
        }
        set domain [clock_domain $inst]
        set crossing 0
        set sources [lsort -unique [fanin_registers [[$inst findITerm D] getNet] 2]]
        foreach source $sources {
            lassign $source kind object
            if {$kind eq "port" && $object in $async_ports} { set crossing 1 }
            if {$kind eq "register" && [clock_domain $object] ne $domain} { set crossing 1 }
        }
        if {!$crossing || [llength $sources] > 2 || [list register $inst] in $sources} continue
        set loads [fanout_registers [output_net $inst] 2]
        if {[llength $loads] != 1} continue
        lassign [lindex $loads 0] kind load
        if {$kind ne "register" || [[$load getMTerm] getName] ne "D"} continue
        set next [$load getInst]
        if {[clock_domain $next] eq $domain} {
            dict set stages [$inst getName] 1
            dict set stages [$next getName] 2
        }
    }

    # retiming flops behind asynchronous reset stages
    set retimed {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![is_register $inst] || [dict exists $stages [$inst getName]]} continue
            lassign [source_of [[$inst findITerm D] getNet]] kind from
            if {$kind ne "pin" || ![is_register [$from getInst]]} continue
            set feeder [$from getInst]
            set behind_reset [expr {[string match DFFASR* [[$feeder getMaster] getName]] \
                || [$feeder getName] in $retimed}]
            if {$behind_reset && [llength [loads_behind_repeaters [$from getNet]]] == 1} {
                dict set stages [$inst getName] 2
                lappend retimed [$inst getName]
                set changed 1
            }
        }
    }
    return $stages
}

# Clock domains that start the logic before a net: the clock of each
# register or SRAM behind it, and "async" for an asynchronous input. Other
# input ports add nothing. The cones share most of their nets, so each net
# is worked out once a session.
proc source_domains {net async_ports} {
    global source_domain_cache
    if {$net eq "NULL"} { return {} }
    set key [$net getId]
    if {[info exists source_domain_cache($key)]} { return $source_domain_cache($key) }
    # an empty entry first, so that a loop ends
    set source_domain_cache($key) {}
    set domains {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $async_ports} { lappend domains async }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            lappend domains [clock_domain $inst]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend domains {*}[source_domains [$input getNet] $async_ports]
            }
        }
    }
    set source_domain_cache($key) [lsort -unique $domains]
}

# A register takes a crossing when anything before its D lies in another
# clock domain or is an asynchronous input: a synchronizer's first stage,
# or a register loaded from a word that another clock holds.
proc takes_crossing {inst async_ports} {
    set domain [clock_domain $inst]
    foreach source [source_domains [[$inst findITerm D] getNet] $async_ports] {
        if {$source ne $domain} { return 1 }
    }
    return 0
}
