# Kit and core views at several corners in one session, for repair and reports after the tree

proc read_corner_views {corners} {
    global platform tech_lef cell_lefs vts core_lef core_views
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $core_lef
    define_corners {*}$corners
    set lib_dir $platform/lib/NLDM
    set core_libs {SS slow TT typical FF fast}
    foreach corner $corners {
        foreach vt $vts {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
        }
        read_liberty -corner $corner $core_views/ncc_core_[dict get $core_libs $corner].lib
    }
}

# Worst setup and hold slack, total negative slack and failing ends at each corner.
proc report_corners {corners} {
    foreach corner $corners {
        foreach {side label} {max setup min hold} {
            set worst inf
            foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set total 0.0
            set failing [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            puts [format "%s %-5s worst %8.1f ps, TNS %10.1f ps, %5d failing ends" $corner $label $worst $total [llength $failing]]
        }
    }
}
