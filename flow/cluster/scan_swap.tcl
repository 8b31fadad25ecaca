# ncc_cluster scan flops of the spine: plain flops become their scan twins, gates take scan_en

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/scan.tcl
source $repo/flow/common/chains.tcl
set_thread_count $threads

read_db [stage_file IN_DB $results/pdn.odb]
set block [ord::get_db_block]
set scan_en [port_net scan_en]

# Synchronizers
# Every stage of a synchronizer stays a plain flop, off the chains.
set synchronizers [find_synchronizers $async_inputs]
foreach name [lsort [dict keys $synchronizers]] {
    puts "Synchronizer stage [dict get $synchronizers $name]: $name ([[[$block findInst $name] getMaster] getName])"
}

# Flop swap and clock gates
set swapped [swap_scan_flops $scan_en $synchronizers $scan_inverter]
puts "Scan swap: $swapped flops swapped, [dict size $synchronizers] synchronizer stages kept"
puts "Scan swap: [enable_clock_gates $scan_en] clock gates enabled by scan_en"

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db [stage_file OUT_DB $results/scan_swap.odb]
write_def [stage_file OUT_DEF $results/scan_swap.def]
