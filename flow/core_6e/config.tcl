# ncc_core layout settings of the six-engine derivative, over those of 2.0

source [file join [file dirname [info script]] .. core_1ghz config.tcl]

# Inputs and results
set netlist $repo/build/6e/ncc_core/synth/ncc_core.v
set sdc_file $repo/sdc/ncc_core.sdc
set results $repo/build/6e/ncc_core
foreach {name variable} {CORE_NETLIST netlist CORE_SDC sdc_file CORE_RESULTS results} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# Outline
# The height, margins and pin edge are those of 1.0, so the cluster's row
# step, channels and tap positions stay. The width is 3433 sites, an odd
# count as in 1.0: synthesis gives 3,002 um2 of cells against 2,431 um2 in
# 2.0, whose routed core held 1.35 times its synthesized cells, so about
# 4,050 um2 of cells and taps and 7,384 um2 of SRAM fill 56% of 185.4 um by
# 110.16 um of rows. The first full pass measures the routed content.
set core_width 185.382
set die_width $core_width

# Spares
# Sets in proportion to the wider rows, so that every row point stays
# within 20 um of one.
set spare_sets 36

# Clock tree
# The core gets what the cluster's latest tap leaves of its 595 ps, from the
# clk pin to the latest flop or SRAM clock pin, late at SS. The six-engine
# cluster's taps arrive up to 278.3 ps late, read at 278.5 ps, so the share
# is 316.5 ps. The mean arrival at the flops is held to it as well.
set cluster_tap_late 278.5
set clock_share [expr {595.0 - $cluster_tap_late}]
set insertion_budget $clock_share
