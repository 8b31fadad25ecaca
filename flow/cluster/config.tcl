# ncc_cluster layout settings, by stage

set repo [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design ncc_cluster

# Inputs and results
set netlist $repo/build/ncc_cluster/synth/ncc_cluster.v
set sdc_file $repo/sdc/ncc_cluster.sdc
set results $repo/build/ncc_cluster
set core_views $repo/build/ncc_core/views
foreach {name variable} {CLUSTER_NETLIST netlist CLUSTER_SDC sdc_file CLUSTER_RESULTS results CORE_VIEWS core_views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set threads 4

proc stage_file {variable default} {
    if {[info exists ::env($variable)]} { return $::env($variable) }
    return $default
}

# Kit and core views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {}
set core_master ncc_core
set core_lef $core_views/ncc_core.lef
set vts {RVT LVT}
set setup_corner SS
set core_lib $core_views/ncc_core_slow.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# Floorplan
# The cores' own size comes from their LEF. Every other figure is a target
# that the floorplan snaps to the row and track grid.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set spine_width 30.0
set channel_target 8.0
set channel_limit 10.0
set margin_x 1.0
set margin_y 2.0
set core_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Cores by column and row, row 0 south. The left column is mirrored so that
# the pin edge of every core faces the spine.
set core_columns {left MY right R0}
set core_rows 4

# Vertical tracks of the core's own floorplan (layer offset pitch). A core
# origin must put these on the cluster's tracks in both orientations.
set core_vertical_tracks {M1 0.009 0.036 M3 0.009 0.036 M5 0.021 0.048}
set horizontal_pitch 0.048

# Pins
set pin_depth 0.256
set mesh_ns_layer M5
set mesh_ns_step 3
set mesh_ew_layer M6
set mesh_ew_step 2
set south_layer M7
set south_step 2

# Spine placement
# Each core's distributor and merge registers are fenced into a strip of the
# spine beside that core's event pins; the mesh output registers beside
# their pins.
set core_fence_width 6.0
set core_fence_pad 2.0
set mesh_fence_depth 6.0
set mesh_fence_length 20.0

# Power grid
# M8's pitch of 7.92 um divides the cores' vertical pitch of 118.8 um, as
# M6's 5.4 um does, so that both layers meet every core's centre line alike.
set rail_width 0.018
set via_cut_pitch 0.078
set upper_cut_pitch 0.114
set straps {
    M5 0.12  0.072 5.4
    M6 0.288 2.412 5.4
    M7 0.544 4.856 10.8
    M8 1.6   2.36  7.92
    M9 1.6   2.4   8.0
}
# 0.544 um is the widest M6 of the width table within the deck's 640 nm
# limit (M6.W.2); a 0.864 um pair broke it.
set core_centre_pair {0.544 0.288}

# Bumps
# The bump pitch is the package's: each rail's bumps stand on a 36 um
# lattice, rounded so that the array repeats from one cluster to the next,
# with the VDD and VSS lattices offset by half a pitch, under 16 um pads.
set bump_pitch 36.0
set bump_pad 16.0
set bump_point_step 2.0

# Routing
# Wires run on M2 to M7, and M1 serves only to reach the cells' pins: a
# router's M1 jog over a pin broke the deck's V0 rule (V0.M1.AUX.3) once in
# the spine, as it had in the core.
set signal_layers M2-M7
set clock_wire_layer M5
set htree_layers M6-M7

# Placement
set place_density 0.55
set setup_wns_target -59.0

# Scan
# Chains 0 to 4 take the spine's clk flops and chain 5 its ring_clk flops;
# chains 6 to 69 belong to the cores, eight each in core mask order.
set scan_chains 6
set scan_chain_limit 800
set ring_chain 5
set core_chain_order {u_core_l0 u_core_l1 u_core_l2 u_core_l3 u_core_r0 u_core_r1 u_core_r2 u_core_r3}
set core_scan_chains 8
set async_inputs {rst_n ring_rst_n}
set scan_inverter INVx2_ASAP7_75t_R
# With BUFx4 the scan_en tree left three inputs at 0.33 ns, over the
# 0.32 ns limit, behind its buffers of 16 loads.
set scan_en_buffer BUFx6f_ASAP7_75t_R
set scan_en_fanout 24
set scan_en_trunk_step 100.0

# Clock H-tree
# One cell at every node of the tree, so that each branch has the same
# delay. The root is a buffer and the nodes below it are inverters, which
# made the routed taps 17 ps earlier at SS than BUFx16f at every node. The
# trunk cell is an inverter only where the taps would otherwise see the
# falling edge. The trunk cell stands this far north of the clk pin, clear
# of the south mesh output fence. A repeater halfway up the trunk made the
# routed taps 9 ps later, so the trunk has none.
set htree_buffer BUFx16f_ASAP7_75t_R
set htree_inverter INVx11_ASAP7_75t_R
set htree_leaf_buffer BUFx12f_ASAP7_75t_R
set htree_trunk_clearance 10.0

# The tree's nets get twice the spacing at the least width. Twice the width
# is no legal width on M2 to M7, whose width tables step from 0.032 to
# 0.16 um on M6 and M7, and the 0.16 um trunk spread the taps by 9 ps against
# 2 ps at the least width, since its capacitance grows faster than its
# resistance falls over these lengths. A 0.16 um trunk alone had a third of
# the resistance in the flow's extraction, but sign-off's extraction took
# its wires at the least width.
set htree_rule htree_spaced
set htree_rule_spacing *2

# Clock gates
# Placement can leave a gate by its enable logic and far from the registers
# that it clocks. A gate further than this (um) from the middle of its
# registers is moved there before the tree is built.
set gate_reach 10.0

# Clock tree below the taps
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 20
set gate_fanout_limit 12

# Delay chains ahead of the spine's leaves mix a slow and a fast buffer, at
# most cts_delay_limit in all, so that a leaf can land within half their
# difference (about 5 ps) of its target rather than within half a buffer
# (16 ps).
set cts_delay_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set cts_delay_limit 16

# Repair after the tree
set port_buffer BUFx4_ASAP7_75t_R
set hold_corner FF
set hold_margin 10
# The mesh input budgets count from one reference register near the mean
# clock arrival, and the spine's leaves, balanced at SS, spread by some
# 60 ps at FF. After repair to 10 ps sign-off found three mesh inputs
# 2.3 ps short of hold, since its extraction and its reference register
# differ from the flow's, so paths from the input ports are repaired to
# 25 ps. A 25 ps margin on every path put so much delay on the merge's
# ev_out_valid paths that the spine overran that port's budget by 4.9 ps.
set port_hold_margin 25
# HB4xp67 stays barred: where hold repair chained it, its input pin left M1
# corner-spacing violations that detailed routing could not clear.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# Routing and fill
set route_adjustment 0.25
set route_time_limit 2400
# Fill of each flavour, since a gap beside an LVT cell needs LVT fill.
set fill_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
