# ncc_core layout settings of the 1 GHz speed grade, over those of 850 MHz

source [file join [file dirname [info script]] .. core config.tcl]

# Inputs and results
set netlist $repo/build/1ghz/ncc_core/synth/ncc_core.v
set sdc_file $repo/sdc/ncc_core_1ghz.sdc
set results $repo/build/1ghz/ncc_core
foreach {name variable} {CORE_NETLIST netlist CORE_SDC sdc_file CORE_RESULTS results} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# Kit views
# SLVT is read last, so that RVT stays the first flavour, which the flops
# and the clock tree keep. Placement and the chains use RVT and LVT, as at
# 850 MHz; repair behind the tree may then swap logic cells to SLVT, never
# a register, a clock gate or a latch, since those set the clock and hold
# of their paths.
lappend vts SLVT
lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend dont_use *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
set repair_dont_use $dont_use
set slvt_cells *_ASAP7_75t_SL
lappend dont_use $slvt_cells
set slvt_share_limit 28.0

# The filler takes the implant of the cells beside it, so SLVT needs its own.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Spares
# The 27 sets of release 1.1, each of one gate of every kind and a flop with
# a tie cell of its own, which ties every input, the flop's clock too. The
# kit has no MUX2 cell, so AO22 stands for the 2:1 multiplexer. The sets
# stand where they cover the rows best, SRAMs and their halos left out.
set spare_masters {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_sets 27
set spare_prefix spare_

# Timing repair
# Setup repair keeps a margin at every stage, so that the routed core keeps
# 10 ps or more after what routing and extraction take. Hold repair runs
# twice: first within that margin, because hold buffers otherwise spend the
# slack that setup repair has just made beside the ports, then down to zero
# setup slack for the ends that cannot have both margins, such as
# ev_in_ready.
set setup_margin 20
