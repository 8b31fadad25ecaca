# ncc_cluster power grid: rails in the spine and channels, M5 to M9 straps, core pins

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db [stage_file IN_DB $results/floorplan.odb]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cluster grid
# M5 stays in the spine and channels, since the cores block it. M6 and M7
# run over everything and M8 and M9 carry the bump current down. The M9
# straps are the pins, where the bumps land.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid cluster -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch} $straps {
    add_pdn_stripe -grid cluster -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5} -cut_pitch $via_cut_pitch
add_pdn_connect -grid cluster -layers {M5 M6}
# V6 arrays at the default pitch break the deck's cut spacing, and V8
# arrays its wide-metal rules.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Core supply pins
# The M6 straps cross each core's M5 straps, which are its supply pins.
define_pdn_grid -name cores -macro -cells $core_master -voltage_domains CORE
add_pdn_connect -grid cores -layers {M5 M6}

pdngen -failed_via_report $results/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file OUT_DB $results/pdn.odb]
write_def [stage_file OUT_DEF $results/pdn.def]
