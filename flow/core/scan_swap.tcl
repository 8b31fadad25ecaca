# ncc_core scan flops: plain flops become their scan twins, gates take scan_en

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/scan.tcl
set_thread_count $threads

read_db [stage_file IN_DB $results/pdn.odb]
set db [ord::get_db]
set block [ord::get_db_block]

# scan_en net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Synchronizers
# Every stage of a synchronizer stays a plain flop, off the chains.
set synchronizers [find_synchronizers $async_inputs]
foreach name [lsort [dict keys $synchronizers]] {
    puts "Synchronizer stage [dict get $synchronizers $name]: $name ([[[$block findInst $name] getMaster] getName])"
}

# Flop swap
# DFFHQN and SDFH hold the same polarity at QN, so the scan twin takes the
# plain flop's pins as they are. A DFFHQx4 (Q output) gets an inverter behind
# the twin's QN. Until the chains are stitched after placement, SI takes the
# flop's own QN, so that no data pin is left open and untimed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
        if {[is_register $inst]} { lappend kept "[$inst getName] ($master_name)" }
        continue
    }
    if {[dict exists $synchronizers [$inst getName]]} continue

    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [$inst findITerm QN]
    set inverted [expr {$output eq "NULL"}]
    if {$inverted} { set output [$inst findITerm Q] }
    set output [$output getNet]

    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $scan_en
    if {$inverted} {
        set inner [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $inner
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "${name}_q"]
        [$inverter findITerm A] connect $inner
        if {$output ne "NULL"} { [$inverter findITerm Y] connect $output }
    } else {
        if {$output eq "NULL"} { set output [odb::dbNet_create $block "${name}_qn"] }
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    incr swapped
}
puts "Scan swap: $swapped flops swapped, [dict size $synchronizers] synchronizer stages kept"
foreach flop $kept { puts "Not swapped: $flop" }

# Clock gates
# Their test enable comes from scan_en instead of the tie cell of synthesis.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set tie [$enable getNet]
    $enable disconnect
    $enable connect $scan_en
    if {$tie ne "NULL" && $tie ni $ties} { lappend ties $tie }
    incr gates
}
foreach tie $ties {
    if {[$tie getITermCount] != 1 || [$tie getBTermCount] != 0} continue
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "Scan swap: $gates clock gates enabled by scan_en"

# supplies of the new flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db [stage_file OUT_DB $results/scan_swap.odb]
write_def [stage_file OUT_DEF $results/scan_swap.def]
