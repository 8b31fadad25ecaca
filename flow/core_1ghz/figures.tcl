# Stage figures of the 1 GHz core beside those of 850 MHz: threshold flavours

# Cells by flavour, physical cells and SRAMs left out, with the SLVT share
# held to its limit.
proc report_vt_share {limit} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        switch -regexp -- $master {
            {_ASAP7_75t_R$} { dict incr counts RVT }
            {_ASAP7_75t_L$} { dict incr counts LVT }
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SLVT] / max(1, $total)}]
    puts [format "Cells by flavour: RVT %d, LVT %d, SLVT %d; SLVT share %.1f%% of %d cells (limit %.0f%%)" \
        [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] $share $total $limit]
    if {$share > $limit} { check_failed [format "SLVT cells are %.1f%% of the cells" $share] }
}
