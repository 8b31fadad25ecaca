# Timing of the SAT paths of one core layout, 1.1 or 1.2

source [file join [file dirname [info script]] .. core config.tcl]
source $repo/flow/common/views.tcl

read_corner_views $timing_corners
read_db [stage_file IN_DB ""]
set ::clock_tree_built 1
set_mode func
read_constraints $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode
set_wire_values
read_parasitics [stage_file SPEF ""]
set block [ord::get_db_block]
set label [stage_file LABEL ""]
set hold_corner FF

set figures {}
set paths {}

# Worst slack of a report_checks call, or "none" where no path is found
proc checked {key args} {
    global figures paths
    with_output_to_variable text { report_checks {*}$args -format full_clock -fields {fanout cap slew} -digits 1 }
    set slack none
    regexp {(-?[\d.]+)\s+slack} $text -> slack
    lappend figures [list $key $slack]
    lappend paths "== $key" $text
    return $slack
}

# SAT flops and the gate inputs that the patch rewires, from the edit list
set flops [get_pins -quiet {u_regs.sat_accumulate*/D u_regs.sat_sweep*/D}]
if {[llength $flops] != 8} { error "found [llength $flops] SAT flop inputs, not 8" }
set sites {}
set in [open [stage_file EDITS ""]]
foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "rewire"} { lappend sites "[lindex $line 1]/[lindex $line 2]" }
}
close $in
if {[llength $sites] == 0} { error "no rewired pin in the edit list" }

# The 1.1 worst path
set bank [get_pins -quiet {g_engine[3].u_engine.u_bank.u_macro/rd_out*}]
if {[llength $bank] == 0} { error "no read pins of weight bank 3" }
checked "weight bank 3 read data to u_regs.sat_accumulate\[3\], setup $setup_corner" \
    -from $bank -to [get_pins {u_regs.sat_accumulate[3]*/D}] -path_delay max -scenes $setup_corner

# Worst slack of a scene over every path group
proc scene_slack {key delay corner} {
    global figures
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -format end -endpoint_count 1 -group_count 1 -digits 1
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} { error "no $delay slack found at $corner" }
    lappend figures [list $key $worst]
}
scene_slack "worst setup of the core, $setup_corner" max $setup_corner
scene_slack "worst hold of the core, $hold_corner" min $hold_corner

# Legs of the clear through each rewired gate input: from clk registers for
# setup and hold, and from the ring node's registers against the maximum
# delay, which has no hold check
foreach site $sites {
    set pin [get_pins $site]
    checked "clear through $site from clk, setup $setup_corner" \
        -from [get_clocks clk] -through $pin -path_delay max -scenes $setup_corner
    checked "clear through $site from clk, hold $hold_corner" \
        -from [get_clocks clk] -through $pin -path_delay min -scenes $hold_corner
    checked "clear through $site from ring_clk, maximum delay $setup_corner" \
        -from [get_clocks ring_clk] -through $pin -path_delay max -scenes $setup_corner
}

# Write data from the ring node's cross_data registers into each SAT flop
set cross [get_cells -quiet {u_ring_node.cross_data*}]
if {[llength $cross] == 0} { error "no cross_data registers" }
foreach flop $flops {
    checked "cross_data to [get_full_name $flop], maximum delay $setup_corner" \
        -from $cross -to $flop -path_delay max -scenes $setup_corner
}

# Nets of the patch and the released neighbours: wire, load and slew at
# the driver
set nets {}
foreach variable {NETS RELEASED} {
    set in [open [stage_file $variable ""]]
    foreach line [split [read $in] "\n"] {
        if {$line ne "" && ![string match #* $line]} { lappend nets $line }
    }
    close $in
}
set net_lines [list [format "%-20s %-40s %6s %8s %8s %9s" net driver loads "wire um" "cap fF" "slew ps"]]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend net_lines [format "%-20s (not in this layout)" $name]; continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set loads [expr {[$net getITermCount] - ($driver ne "")}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    if {$driver eq ""} { lappend net_lines [format "%-20s %-40s %6d %8.1f" $name - $loads $length]; continue }
    with_output_to_variable text { report_net -scene $setup_corner -digits 2 $name }
    set cap ?
    regexp {Total capacitance:\s*([\d.]+)} $text -> cap
    set pin [get_pins $driver]
    # the first scene is the setup corner's
    set slew [get_property $pin slew_max]
    lappend net_lines [format "%-20s %-40s %6d %8.1f %8s %9.1f" $name $driver $loads $length $cap $slew]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }

set out [open [stage_file OUT_FIGURES ""] w]
puts $out "# generated by flow/eco2/timing.tcl, $label layout"
foreach figure $figures { puts $out [join $figure "\t"] }
close $out
set out [open [stage_file OUT_REPORT ""] w]
puts $out "# generated by flow/eco2/timing.tcl, $label layout\n"
puts $out [join $net_lines "\n"]
puts $out "\nSlew, load and fanout limits broken: [expr {[string trim $limits] eq "" ? "none" : "\n$limits"}]\n"
puts $out [join $paths "\n"]
close $out
foreach figure $figures { puts [join $figure ": "] }
