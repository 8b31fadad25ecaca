# Stage figures of the core after the clock tree: clocks, timing, hold cells

# Latency and skew at each corner, and each SRAM clock pin against the mean
# arrival at the flops. The mean at the first corner is held to the budget.
proc report_clock_figures {corners budget} {
    foreach corner $corners {
        puts "Clock latency at $corner:"
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -scenes $corner -digits 1
        set mean [mean_clock_arrival clk $corner]
        puts [format "Mean clk arrival at the flops, %s: %.1f ps" $corner $mean]
        if {$corner eq [lindex $corners 0] && $mean > $budget} {
            check_failed [format "mean clk arrival %.1f ps at %s, over the budget of %.0f ps" $mean $corner $budget]
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] == 0 || ![sta::is_clock $pin]} continue
                with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_full_name $pin] }
                if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                    puts [format "SRAM clock %-48s %s %6.1f ps, %+6.1f ps from the flops' mean" \
                        [get_full_name $pin] $corner [expr {($early + $late) / 2}] \
                        [expr {($early + $late) / 2 - $mean}]]
                }
            }
        }
    }
}

# Hold cells are those that hold repair named holdN, and every HB delay cell.
proc report_hold_cells {limit} {
    set hold 0.0
    set cells 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set cells [expr {$cells + $area}]
        if {[regexp {^hold\d+$} [$inst getName]] || [regexp {^HB\d} [$master getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    set share [expr {100.0 * $hold / $cells}]
    puts [format "Hold cells: %d, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
        $count $hold $cells $share $limit]
    if {$share >= $limit} { check_failed [format "hold cells take %.2f%% of the cell area" $share] }
}

proc report_timing_figures {} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 3 -format full_clock -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock -fields {fanout cap slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_cell_usage
    report_design_area
}

# The flow's checks behind the tree. Once the port budgets follow the tree,
# the timer lists the unread ev_in_data inputs as unconstrained endpoints,
# because their input delays name a reference pin. An input port without a
# load is left out of that count here; sign-off lists those ports as unread.
proc run_backend_checks {unmatched} {
    check_constraint_queries $unmatched
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set count 0
    set unread 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getITermCount] == 0} {
                incr unread
                continue
            }
        }
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} { set object $port }
        set slack [expr {[llength $object] ? [get_property $object slack_max] : ""}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} continue
        puts "Unconstrained: $name"
        incr count
    }
    if {$unread > 0} { puts "Unread input ports left out of the unconstrained count: $unread" }
    if {$count > 0} { check_failed "$count unconstrained endpoints" }
    check_macros {R0 MY}
    check_supplies {VDD VSS}
    finish_checks
}

# Markers left in the router's report of its last iteration, as
# {all between_blocks}. A marker whose sources are two blocks lies between
# the obstructions of two SRAMs, where no wire runs: routing cannot clear
# it, and only the floorplan can.
proc count_router_violations {report} {
    if {![file exists $report]} { return {0 0} }
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set count 0
    set between_blocks 0
    foreach {all sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        incr count
        set blocks 0
        foreach source $sources {
            if {![regexp {^inst:(.*)$} $source -> name]} continue
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { incr blocks }
        }
        if {$blocks == 2} { incr between_blocks }
    }
    return [list $count $between_blocks]
}

proc report_router_violations {counts} {
    lassign $counts count between_blocks
    puts "Router violations: $count, of which $between_blocks between SRAM obstructions"
    if {$count > 0} { check_failed "$count router violations" }
}
