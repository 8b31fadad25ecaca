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
# The core is 2583 sites by 408 rows. Its height is a multiple of 2.16 um, the
# common period of rows and M4 tracks, so SRAMs flush north and flush south
# both have their pins on M4 tracks. An odd site count makes the width an odd
# multiple of 18 nm, which puts the M1 and M3 tracks symmetric about the
# centre line: a mirrored copy whose origin is on the 36 nm grid then lands on
# the same tracks. Two rows of margin to the north and south keep the outer
# rails and their vias inside the die.
set site asap7sc7p5t
set core_width 139.482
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

# SRAM backs that face each other stand at least M4's spacing for wide
# metal apart, the largest of M1 to M4, since the SRAMs' obstructions fill
# their outlines. Backs 10 and 20 nm apart left 8 router markers.
set macro_back_spacing 0.072

# Pins
set pin_layer M4
set pin_length 0.192
set pin_step 8

# Power grid
# Each strap pair takes a via onto the supply bars of every SRAM that it
# crosses. A pair over an SRAM's pin face put such a via 36 nm from the end
# of a pin's wire, where the deck wants 40 nm and the router saw no fault,
# so the pdn stage picks the offset that keeps every pair at least
# strap_pin_clearance from each pin face. The halo keeps the rails, and so
# the pairs' via stacks, 1 um away in any case.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_pin_clearance 0.5
set via_cut_pitch 0.078

# Routing
# Wires run on M2 to M5, and M1 serves only to reach the cells' pins: a
# router's M1 jog over a pin breaks the deck's V0 rule (V0.M1.AUX.3). Only
# M2 and M4 run east-west, and every east-west wire in an SRAM row passes
# the 26 um band or the two margin rows, so those two layers keep most of
# their tracks at global route. The trunks of the clock trees go on M4 and
# M5.
set signal_layers M2-M5
set clock_wire_layer M5
set clock_layers M4-M5
set routing_adjustments {M2 0.1 M3 0.3 M4 0.1 M5 0.3}
set route_iterations 64
set extraction_rules $platform/rcx_patterns.rules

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

# Timing corners
# Setup is judged at SS, hold at SS and FF. The SRAMs have a typical view
# only, which serves both corners under its own 10% derate.
set timing_corners {SS FF}

# Reads the kit views with one scene a corner, the SRAM views in each.
proc read_corner_views {corners} {
    global platform tech_lef cell_lefs macro_masters vts
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }

    define_corners {*}$corners
    set lib_dir $platform/lib/NLDM
    foreach corner $corners {
        set files {}
        foreach vt $vts {
            foreach group {AO INVBUF OA SIMPLE} {
                lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
        }
        foreach master $macro_masters { lappend files $lib_dir/$master.lib }
        foreach file $files { read_liberty -corner $corner $file }
        set ::corner_libraries($corner) $files
    }
}

# Modes
# The functional constraints time the SS and FF scenes of mode func. Scan
# shift has constraints of its own and gets two scenes of its own, so that
# repair sees its hold paths as well.
set shift_sdc_file $repo/sdc/ncc_core_shift.sdc
set shift_scenes {}
foreach corner $timing_corners { lappend shift_scenes shift_$corner }

# Adds mode shift behind a built tree and returns the count of constraint
# queries that match nothing; commands go back to mode func.
proc add_shift_mode {} {
    global timing_corners shift_sdc_file corner_libraries
    set_mode shift
    foreach corner $timing_corners {
        define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
    }
    set unmatched [read_constraints $shift_sdc_file]
    set_propagated_clock [all_clocks]
    set_mode func
    return $unmatched
}

proc read_parasitics {spef} {
    global timing_corners shift_scenes
    foreach scene [concat $timing_corners $shift_scenes] { read_spef -corner $scene $spef }
}

# Clock tree
# The tree runs from the clk pin at the west edge's midpoint. The stages hold
# the mean clk arrival at the flops to 300 ps at SS, as a budget; the latest
# pin is held to the cluster's 595 ps by the flat clock check.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
set insertion_budget 300

# Timing repair after the tree
# Hold is repaired to 10 ps past zero, because a core reads 4 to 6 ps worse
# in the cluster's flat timing than alone. The HB delay cells, which the
# dont-use list bars with every xp cell, are freed for it.
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_share_limit 8.0

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
