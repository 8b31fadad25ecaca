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
# The horizontal layers M6 and M8 are laid so that each core's centre line
# falls midway between a VDD and a VSS strap, where the wide pair of each
# core below runs. The cores' vertical pitch must then be a multiple of
# their pitch.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area_y0 [expr {[[$block getCoreArea] yMin] / double($units)}]
set centre_lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $core_master} continue
    set box [$inst getBBox]
    lappend centre_lines [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
foreach {layer width spacing pitch} $straps {
    set offset [expr {$pitch / 4}]
    if {$layer in {M6 M8}} {
        set offset [expr {fmod([lindex $centre_lines 0] + $pitch / 4 - $area_y0, $pitch)}]
        foreach line $centre_lines {
            set phase [expr {fmod($line + $pitch / 4 - $area_y0 - $offset + 100 * $pitch, $pitch)}]
            if {min($phase, $pitch - $phase) > 0.001} { error "core centre line $line is off the $layer pitch of $pitch um" }
        }
    }
    add_pdn_stripe -grid cluster -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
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
# Each core draws its current across the middle band between its SRAM rows,
# and the sign-off solver takes a core's whole load at its centre line, so
# a wide pair of M6 straps runs along that line over every core, beside the
# regular M6 straps. A grid of the core's own takes M6 over the core from
# the cluster grid, so it repeats the regular straps there, on the same
# pitch and phase. The pair's vias take seven cuts on each M5 pin, where a
# regular strap takes two bars.
define_pdn_grid -name cores -macro -cells $core_master -voltage_domains CORE
set core_height [expr {[[[ord::get_db] findMaster $core_master] getHeight] / double($units)}]
lassign [lrange [lsearch -inline -index 0 [lmap {layer width spacing pitch} $straps { list $layer $width $spacing $pitch }] M6] 1 end] \
    m6_width m6_spacing m6_pitch
add_pdn_stripe -grid cores -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset [expr {fmod($core_height / 2 - $m6_pitch / 4, $m6_pitch)}] -starts_with POWER
lassign $core_centre_pair width spacing
add_pdn_stripe -grid cores -layer M6 -width $width -spacing $spacing -pitch $core_height \
    -offset [expr {$core_height / 2 - $spacing / 2 - $width / 2}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid cores -layers {M5 M6}
add_pdn_connect -grid cores -layers {M6 M7} -cut_pitch $via_cut_pitch

pdngen -failed_via_report $results/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file OUT_DB $results/pdn.odb]
write_def [stage_file OUT_DEF $results/pdn.def]
