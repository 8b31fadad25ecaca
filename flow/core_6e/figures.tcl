# Stage figures of the six-engine core: the latest clock pin against the core's share

# Latest late clk arrival at one corner over every flop and SRAM clock pin,
# counted from the core's clk pin and held to the share. Clock gates are no
# sinks of the tree. The register list holds only one clock pin of a state
# memory, so the SRAM pins are taken from the macros themselves, and each
# of them must have an arrival.
proc check_clock_share {corner share} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] && [sta::is_clock $pin]} { lappend srams [get_full_name $pin] }
        }
    }

    set count 0
    set sram_count 0
    set latest ""
    set latest_arrival -1e9
    set sinks $srams
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set name [get_full_name $pin]
        if {[lsearch -exact $srams $name] < 0} { lappend sinks $name }
    }
    foreach name $sinks {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $name }
        if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
        incr count
        if {[lsearch -exact $srams $name] >= 0} { incr sram_count }
        if {$late > $latest_arrival} {
            set latest_arrival $late
            set latest $name
        }
    }

    if {$count == 0} {
        check_failed "no flop or SRAM clock pin has a clk arrival at $corner"
        return
    }
    puts [format "Latest clk pin at %s: %s, %.1f ps late from the clk pin (share %.1f ps), %d pins of which %d SRAM" \
        $corner $latest $latest_arrival $share $count $sram_count]
    if {$sram_count != [llength $srams]} {
        check_failed "$sram_count of [llength $srams] SRAM clock pins have a clk arrival at $corner"
    }
    if {$latest_arrival > $share} {
        check_failed [format "latest clk pin %s at %.1f ps at %s, over the core's share of %.1f ps" \
            $latest $latest_arrival $corner $share]
    }
}
