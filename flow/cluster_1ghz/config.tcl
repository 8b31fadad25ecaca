# ncc_cluster 2.0 layout settings at 1 GHz, on top of the 850 MHz cluster's own

source [file join [file dirname [info script]] .. cluster config.tcl]

# Inputs and results
set netlist $repo/build/1ghz/ncc_cluster/synth/ncc_cluster.v
set sdc_file $repo/sdc/ncc_cluster_1ghz.sdc
set results $repo/build/1ghz/ncc_cluster
set core_views $repo/build/1ghz/ncc_core/views
foreach {name variable} {CLUSTER_NETLIST netlist CLUSTER_SDC sdc_file CLUSTER_RESULTS results CORE_VIEWS core_views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set core_lef $core_views/ncc_core.lef
set core_lib $core_views/ncc_core_slow.lib
if {[info exists ::env(LAYOUT_THREADS)]} { set threads $::env(LAYOUT_THREADS) }

# Kit
# SLVT serves the logic only. Registers, clock gates and the delay cells
# stay RVT or LVT, since a faster clock-to-output eats into hold at FF.
set vts {RVT LVT SLVT}
lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend dont_use DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL HB*_ASAP7_75t_SL
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_SL
}

# Spares
# The 1.1 sets, one block of abutting cells each, now placed by the flow
# after the H-tree so that they keep clear of its fixed cells and the tree
# and repair stages see them.
set spare_masters {
    dff DFFHQNx1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    tie_low TIELOx1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
}
set spare_tie tie_low
set spare_prefix spare_
set spare_reach 20.0
set spare_search 12.0
set spare_bar_margin 2.5
