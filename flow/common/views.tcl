# Kit views, constraints and wire values shared by the layout stages

proc read_views {{corner ""}} {
    global platform tech_lef cell_lefs macro_masters vts setup_corner
    if {$corner eq ""} { set corner $setup_corner }

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }

    # The SRAM views are in ns, so they go last: the first library sets the units.
    set lib_dir $platform/lib/NLDM
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
    }
    foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
}

proc set_wire_values {} {
    global platform clock_wire_layer
    source $platform/setRC.tcl
    # The platform's clock wire value is an M2-like 51 ohm/um; the tree runs on M5.
    set_wire_rc -clock -layer $clock_wire_layer
}

# Reads the constraints and counts the object queries in them that find
# nothing, since such a line constrains nothing and stops no tool.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set unmatched 0
    foreach line [split $text "\n"] {
        if {[regexp {^\[WARNING STA-\d+\] .* not found} $line]} { incr unmatched }
    }
    return $unmatched
}
