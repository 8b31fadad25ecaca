# ncc_core layout settings, by stage

set repo [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design ncc_core

# Inputs and results
set netlist $repo/build/ncc_core/synth/ncc_core.v
set sdc_file $repo/sdc/ncc_core.sdc
set results $repo/build/ncc_core
foreach {name variable} {CORE_NETLIST netlist CORE_SDC sdc_file CORE_RESULTS results} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set threads 4

# A stage reads IN_DB and writes OUT_DB, OUT_DEF and OUT_NETLIST where the
# build names them, else the files of its own name in the results.
proc stage_file {variable default} {
    if {[info exists ::env($variable)]} { return $::env($variable) }
    return $default
}

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set vts {RVT LVT}
set setup_corner SS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# Outline
# The core is 2685 sites by 408 rows. Its height is a multiple of 2.16 um, the
# common period of rows and M4 tracks, so SRAMs flush north and flush south
# both have their pins on M4 tracks. An odd site count makes the width an odd
# multiple of 18 nm, which puts the M1 and M3 tracks symmetric about the
# centre line: a mirrored copy whose origin is on the 36 nm grid then lands on
# the same tracks. Two rows of margin to the north and south keep the outer
# rails and their vias inside the die.
set site asap7sc7p5t
set core_width 144.990
set core_height 110.160
set core_margin 0.540
set die_width $core_width
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization_target 0.56

# Floorplan
set interface_width 12.0
set table_channel 13.0
set macro_halo 1.0
set min_pin_channel 10.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer M4
set pin_length 0.192
set pin_step 8

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
set via_cut_pitch 0.078

# Routing
set signal_layers M1-M5
set clock_wire_layer M5

# Placement
set place_density 0.62
set setup_wns_target -59.0

# Scan
set scan_chains 8
set scan_chain_limit 800
set ring_chain 7
set async_inputs {rst_n ring_rst_n}
set scan_inverter INVx2_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 24
