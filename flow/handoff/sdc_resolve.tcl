# What the port budgets of one level's constraints resolve to on its signed-off layout, at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set out_file $::env(OUT)
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
set core_roles {SS slow TT typical FF fast}

foreach name {NETLIST SPEF SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "sdc resolve: $name is missing or unreadable"
    }
}
if {![dict exists $core_roles $corner]} { error "sdc resolve: no corner $corner" }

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

# The physical views let the helper leave out the macros, as in sign-off.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
if {$level eq "ncc_cluster"} { read_lef $::env(CORE_VIEWS)/ncc_core.lef }

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Sign-off times one corner a session, so the helper ranks the registers
# against this corner's mean alone.
set ::clock_tree_built 1
read_sdc $sdc_file

# Arrival of the rising clock at a register pin, midway between early and late
proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        error "sdc resolve: no rising clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set out [open $out_file.part w]
puts $out "session $level [file tail $sdc_file] $corner"
puts $out "inputs $::env(NETLIST) $::env(SPEF)"
puts $out "propagated [join [lsort [lmap clock [all_clocks] { if {![get_property $clock is_propagated]} continue; get_name $clock }]]]"
foreach {variable clock} {core_clock clk ring_clock ring_clk} {
    if {![info exists ::$variable]} { error "sdc resolve: the constraints set no $variable" }
    set words [set ::$variable]
    if {[lsearch -exact $words -reference_pin] < 0} {
        puts $out "words $clock [join $words]"
        continue
    }
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    puts $out "words $clock [lrange $words 0 end-1] [get_full_name $pin]"
    puts $out [format "arrival %s %s mean %.4f pin %.4f" $clock $corner \
        [mean_clock_arrival $clock] [rise_arrival $pin]]
}
puts $out "end"
close $out
file rename -force $out_file.part $out_file
