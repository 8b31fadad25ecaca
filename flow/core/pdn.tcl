# ncc_core power grid: M1 and M2 rails, M5 straps as supply pins, SRAM grids

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db [stage_file IN_DB $results/floorplan.odb]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The cluster's M6 and M7 straps land on the M5 straps, which are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Stacked vias get an explicit cut pitch, since the default arrays are closer
# than the deck allows on the upper cut layers.
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch $via_cut_pitch

# SRAM grids
# The SRAMs have their supply on horizontal M4 bars; the M5 straps that cross
# them take them down by vias.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -cut_pitch $via_cut_pitch

pdngen -failed_via_report $results/pdn_failed_vias.rpt

# Supply pins
# pdngen also makes pins of the M1 and M2 rail ends on the west and east
# edges. We keep only the M5 straps as pins, so that the abstract offers the
# cluster no supply pin among the signal pins.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} continue
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $pin {*}$box }
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file OUT_DB $results/pdn.odb]
write_def [stage_file OUT_DEF $results/pdn.def]
