# Flat timing of the cluster with ncc_core's netlist in all eight places, one mode and corner a session

set repo [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set cores {u_core_l0 u_core_l1 u_core_l2 u_core_l3 u_core_r0 u_core_r1 u_core_r2 u_core_r3}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# Constraints of both levels, those of release 1.0 unless the environment names others
set sdc_files {}
foreach {variable file} {CLUSTER_SDC sdc/ncc_cluster.sdc CLUSTER_SHIFT_SDC sdc/ncc_cluster_shift.sdc CORE_SDC sdc/ncc_core.sdc} {
    if {[info exists ::env($variable)]} { set file $::env($variable) }
    dict set sdc_files $variable [file join $repo $file]
}

foreach name {CORE_NETLIST CLUSTER_NETLIST CORE_SPEF CLUSTER_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "flat timing: $name is missing or unreadable"
    }
}
foreach name {CORE_SOURCE CLUSTER_SOURCE} {
    if {![info exists ::env($name)] || $::env($name) ni {signoff routed placed}} {
        error "flat timing: $name must be signoff, routed or placed"
    }
}

# Kit views of the corner
# Every threshold flavour is read, since repair may bring in any of them.
# The SRAM views are in ns, so they go last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }

# Both levels
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design ncc_cluster

read_spef $::env(CLUSTER_SPEF)
foreach core $cores { read_spef -path $core $::env(CORE_SPEF) }

# Clock tree present
# Before the tree, clk reaches thousands of register pins on one net, and
# propagating through it would only show that net's RC. Such a session is
# timed with ideal clocks and says so.
set tree_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]]]]
set core_loads 0
foreach core $cores {
    set core_loads [expr {max($core_loads, [llength [get_pins -quiet -of_objects [get_nets $core/clk]]])}]
}
set propagated [expr {$tree_loads <= 64 && $core_loads <= 64}]
set ::clock_tree_built $propagated

# Constraints
# The cluster's own constraints, then the crossings of each core's ring
# node and the SRAM derate, taken from the core's constraints with every
# cell pattern moved into the core's instance.
read_sdc [dict get $sdc_files [dict get {func CLUSTER_SDC shift CLUSTER_SHIFT_SDC} $mode]]
set core_sdc [open [dict get $sdc_files CORE_SDC]]
set core_lines [split [read $core_sdc] "\n"]
close $core_sdc
set crossing_lines [lsearch -all -inline -regexp $core_lines {_launch|sram_cells}]
if {[llength $crossing_lines] < 6} { error "flat timing: the core's crossing exceptions were not found" }
foreach core $cores {
    foreach line $crossing_lines {
        if {[regexp {get_cells \{([^\}]*)\}} $line -> patterns]} {
            set moved [join [lmap pattern $patterns { string cat $core/ $pattern }]]
            set line [string map [list "\{$patterns\}" "\{$moved\}"] $line]
        }
        eval $line
    }
}
if {$propagated} { set_propagated_clock [all_clocks] }

set out [open $out_file.part w]
puts $out "session $mode $corner"
puts $out "inputs $::env(CORE_NETLIST) $::env(CLUSTER_NETLIST) $::env(CORE_SPEF) $::env(CLUSTER_SPEF)"
set sources [list $::env(CORE_SOURCE) $::env(CLUSTER_SOURCE)]
puts $out "parasitics [expr {"placed" in $sources ? {estimated} : {extracted}}] $::env(CORE_SOURCE) $::env(CLUSTER_SOURCE)"
puts $out "clocks [expr {$propagated ? {propagated} : {ideal}}] $tree_loads $core_loads"

# Whole design
foreach {side delay} {setup max hold min} {
    puts $out "slack $side [worst_slack -$delay] [total_negative_slack -$delay]"
    set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $path]} {
        set path [lindex $path 0]
        puts $out "worst $side [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}

# Owner of a path end: a core instance, the spine or a port of the cluster
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_core_[lr][0-3])/} $name -> core]} { return $core }
    if {[llength [get_ports -quiet $name]]} { return port }
    return spine
}

# Crossings of the core boundary
# One path a receiving endpoint, the worst, grouped by where it starts and
# ends: a core's inputs give core_to_core, or spine_to_core where the path
# starts in the spine or at a cluster port, and its outputs give
# core_to_spine. Paths from core to core are counted at the receiving core.
set signal_filter {direction == input && name !~ clk && name !~ ring_clk && name !~ rst_n && name !~ ring_rst_n && name !~ scan_*}
foreach core $cores {
    set inputs [get_pins -filter $signal_filter $core/*]
    set outputs [get_pins -filter {direction == output && name !~ scan_*} $core/*]
    foreach {side delay} {setup max hold min} {
        set worst [dict create]
        foreach {through kind} [list $inputs in $outputs out] {
            foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 5000 -endpoint_path_count 1] {
                set from [owner [get_property $path startpoint]]
                set to [owner [get_property $path endpoint]]
                if {$kind eq "in" && $from eq $core} continue
                if {$kind eq "out" && $to ne "spine"} continue
                if {$kind eq "out"} {
                    set group core_to_spine
                } elseif {[string match u_core_* $from]} {
                    set group core_to_core
                } else {
                    set group spine_to_core
                }
                set key [list $group $from $to]
                set slack [get_property $path slack]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                }
            }
        }
        dict for {key value} $worst {
            lassign $key group from to
            lassign $value slack start end
            puts $out "crossing $side $group $from $to $slack $start $end"
        }
    }
}

# Times at a pin after the rising edge of its clock (of the named one, or of
# any), as {early late} for a rising and a falling signal, or nothing where
# no such clock reaches the pin.
# A core pin whose name is ambiguous in the flat netlist is read at the
# driver of its net instead.
proc pin_times {command pin {clock {\S+}}} {
    if {[catch {with_output_to_variable text { $command -digits 3 $pin }}]} {
        set name [get_full_name $pin]
        set nets [concat [get_nets -of_objects $pin] [get_nets -quiet $name]]
        set drivers {}
        foreach other [get_pins -quiet -filter {direction == output} -of_objects $nets] {
            if {![get_property $other is_hierarchical]} { lappend drivers $other }
        }
        set drivers [lsort -unique $drivers]
        if {[llength $drivers] != 1 || [catch {with_output_to_variable text { $command -digits 3 $drivers }}]} {
            return {}
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            return [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
    return {}
}

proc known {values} { lsearch -all -inline -regexp $values {^-?[\d.]+$} }

# Clock arrivals at every flop and SRAM clock pin, and arrivals of clk at
# the first cells behind each core's clk pin, which stand for its tap.
# Clock gates are no sinks of the tree. The register list holds only one of
# the two clock pins (rclk, wclk) of a state memory, so the SRAM clock pins
# are taken from the macros themselves: every input pin of a macro that a
# clock reaches. Their number is written for the check, which holds every
# one of them to a clk arrival.
set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter {direction == input}] {
            if {[sta::is_clock $pin]} { lappend macro_clock_pins $pin }
        }
    }
}
puts $out "macro_clocks [llength $macro_clock_pins]"
set sinks {}
set sink_names [dict create]
foreach pin [concat $macro_clock_pins [all_registers -clock_pins]] {
    set name [get_full_name $pin]
    if {[dict exists $sink_names $name]} continue
    dict set sink_names $name 1
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    foreach clock {clk ring_clk} {
        lassign [pin_times report_arrival $pin $clock] early late
        if {[string is double -strict $late]} {
            lappend sinks [list [get_full_name $pin] $early $late [owner $pin] $master $clock]
        }
    }
}
puts $out "sinks [llength $sinks]"
foreach sink $sinks { puts $out "sink [join $sink]" }
foreach core $cores {
    set loads [get_pins -quiet -filter {direction == input} -of_objects [get_nets $core/clk]]
    set early {}
    set late {}
    foreach pin $loads {
        if {![string match $core/* [get_full_name $pin]]} continue
        lassign [pin_times report_arrival $pin clk] rise_early rise_late
        lappend early $rise_early
        lappend late $rise_late
    }
    set early [known $early]
    set late [known $late]
    if {[llength $late]} {
        puts $out "tap $core [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]"
    }
}

# Port budgets of the core
# Only the functional mode has them. An input's arrival and an output's
# required time are read at the core's pin, and the mean clock arrival at
# that core's own registers is written beside them for the comparison.
# With ideal clocks the mean is 0, because the arrivals reported at clock
# pins then still carry the wire delay of the untreed clock net.
if {$mode eq "func"} {
    foreach core $cores {
        foreach clock {clk ring_clk} {
            set sum 0.0
            set count 0
            foreach sink $sinks {
                lassign $sink name early late from master sink_clock
                if {!$propagated || $from ne $core || $sink_clock ne $clock} continue
                set sum [expr {$sum + ($early + $late) / 2.0}]
                incr count
            }
            puts $out "mean $core $clock [expr {$count ? $sum / $count : 0.0}] $count"
        }
        foreach pin [get_pins -filter $signal_filter $core/*] {
            set times [known [pin_times report_arrival $pin]]
            if {![llength $times]} {
                puts $out "untimed $core [get_property $pin name] in"
                continue
            }
            puts $out "port $core [get_property $pin name] in [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]"
        }
        foreach pin [get_pins -filter {direction == output && name !~ scan_*} $core/*] {
            lassign [pin_times report_required $pin] rise_early rise_late fall_early fall_late
            set early [known [list $rise_early $fall_early]]
            set late [known [list $rise_late $fall_late]]
            if {![llength $early] || ![llength $late]} {
                puts $out "untimed $core [get_property $pin name] out"
                continue
            }
            puts $out "port $core [get_property $pin name] out [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]"
        }
    }
}

puts $out "end"
close $out
file rename -force $out_file.part $out_file
