# ncc_cluster 3.0 layout settings, on top of those of 2.0: eight six-engine
# cores at 850 MHz

source [file join [file dirname [info script]] .. cluster_1ghz config.tcl]

# Inputs and results
set netlist $repo/build/6e/ncc_cluster/synth/ncc_cluster.v
set sdc_file $repo/sdc/ncc_cluster.sdc
set results $repo/build/6e/ncc_cluster
set core_views $repo/build/6e/ncc_core/views
foreach {name variable} {CLUSTER_NETLIST netlist CLUSTER_SDC sdc_file CLUSTER_RESULTS results CORE_VIEWS core_views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set core_lef $core_views/ncc_core.lef
set core_lib $core_views/ncc_core_slow.lib
