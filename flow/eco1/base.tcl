# Figures of the released 1.0 core that the ECO is measured against, and its
# clock leaves

source [file join [file dirname [info script]] .. core config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/common/scan.tcl
source $repo/flow/eco1/eco.tcl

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

# Names of 1.0
set cells {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} { lappend cells [$inst getName] }
}
write_lines [eco_file base_cells.txt] [lsort $cells]
write_lines [eco_file base_nets.txt] [lsort [lmap net [$block getNets] { $net getName }]]

# Clock leaves
# A leaf net is driven by a buffer or inverter of the tree and clocks
# registers only. Each gets the mean arrival of its registers at every
# corner, and its driver's place, load and slew.
set arrivals [register_arrivals]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver NULL
    set sinks {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set inst [$iterm getInst]
        if {![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} { set plain 0; break }
        lappend sinks "[$inst getName]/CLK"
    }
    if {!$plain || $driver eq "NULL" || [llength $sinks] == 0 || ![is_repeater [$driver getInst]]} continue
    # leaves of ring_clk have no clk arrivals and are left out
    set row [list [$net getName] [[$driver getInst] getName] {*}[center [$driver getInst]] [llength $sinks]]
    foreach corner $timing_corners {
        set sum 0.0
        foreach sink $sinks {
            set pin [get_pins $sink]
            if {![dict exists $arrivals $corner $pin]} { set sum NaN; break }
            set sum [expr {$sum + [dict get $arrivals $corner $pin]}]
        }
        if {$sum eq "NaN"} break
        lappend row [format %.2f [expr {$sum / [llength $sinks]}]]
    }
    if {[llength $row] < 5 + [llength $timing_corners]} continue
    set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend row [format %.2f [get_property $output slew_max]]
    with_output_to_variable text { report_net -digits 2 [$net getName] }
    set load ?
    regexp {Total capacitance:\s*([\d.]+)} $text -> load
    lappend row $load
    lappend leaves $row
}
write_lines [eco_file base_clock_leaves.txt] $leaves
puts "Clock leaf nets: [llength $leaves]"

# Figures
set lines [report_register_clock "1.0 register clock arrival at"]
lappend lines {*}[slack_line "1.0"]
lassign [bank_path "1.0"] line text
lappend lines $line
write_lines [eco_file base_figures.txt] $lines
write_lines [eco_file base_bank_path.txt] [list $text]
foreach line $lines { puts $line }
