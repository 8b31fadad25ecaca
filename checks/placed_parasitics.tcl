# Parasitics of a placed level, estimated from placement, for flat timing before routing

set level $::env(LEVEL)
set settings [file join [file dirname [info script]] .. flow $level config.tcl]
set variable [string toupper $level]_FLOW_SETTINGS
if {[info exists ::env($variable)]} { set settings $::env($variable) }
source $settings
source $repo/flow/common/views.tcl
set_thread_count $threads

read_views
if {$level eq "cluster"} {
    read_lef $core_lef
    read_liberty $core_lib
}
read_def $::env(IN_DEF)
set_wire_values
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
