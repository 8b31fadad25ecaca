# Worst slack of each budgeted port group of one level at one corner, under the constraints given

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set kind $::env(KIND)
set out_file $::env(OUT)
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
set core_roles {SS slow TT typical FF fast}

foreach name {NETLIST SPEF SDC PORT_GROUPS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "sdc check: $name is missing or unreadable"
    }
}
if {$kind ni {handoff reference}} { error "sdc check: KIND must be handoff or reference" }

# Kit views of the corner
# The SRAM views are in ns, so they go last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
if {$level eq "ncc_cluster"} {
    read_liberty $::env(CORE_VIEWS)/ncc_core_[dict get $core_roles $corner].lib
}
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }

# In openroad the physical views go in as well, so that the helper knows
# the macros and leaves their clock pins out of the mean, as in sign-off.
if {[llength [info commands ::ord::get_db]]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
    if {$level eq "ncc_cluster"} { read_lef $::env(CORE_VIEWS)/ncc_core.lef }
}

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The reference session reads the constraints as sign-off does, with the
# clock tree marked as built. The hand-off session is given nothing more
# than the file.
if {$kind eq "reference"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)

set out [open $out_file.part w]
puts $out "session $level $kind $corner"
puts $out "inputs $::env(NETLIST) $::env(SPEF) $::env(SDC)"
puts $out "helper [expr {[llength [info commands at_mean_arrival]] ? {yes} : {no}}]"
puts $out "propagated [join [lsort [lmap clock [all_clocks] { if {![get_property $clock is_propagated]} continue; get_name $clock }]]]"

# Port groups
# Each line of the list: name, direction and the port patterns.
set groups_file [open $::env(PORT_GROUPS)]
foreach line [split [read $groups_file] "\n"] {
    if {[string trim $line] eq ""} continue
    set patterns [lassign $line name direction]
    set ports [get_ports -quiet $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach {check delay} {setup max hold min} {
        set worst ""
        set count 0
        if {[llength $ports]} {
            foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e20} continue
                incr count
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        lappend figures $check [expr {$count ? [format %.4f $worst] : "none"}]
    }
    puts $out "group $name $direction [llength $ports] [join $figures]"
}
close $groups_file

puts $out "end"
close $out
file rename -force $out_file.part $out_file
