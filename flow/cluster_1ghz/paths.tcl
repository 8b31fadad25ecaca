# ncc_cluster 2.0 report of one stage: mesh paths, core port budgets and clock latency at SS and FF

source [file join [file dirname [info script]] config.tcl]
source $repo/flow/common/views.tcl
source $repo/flow/cluster/cores.tcl
source $repo/flow/cluster/clock.tcl
source $repo/flow/cluster/corners.tcl
set_thread_count $threads

set stage [stage_file STAGE final]
set corners [list $setup_corner $hold_corner]
read_corner_views $corners
read_db [stage_file IN_DB $results/$stage.odb]
set built [expr {$stage in {cts route final}}]
if {$built} { set ::clock_tree_built 1 }
read_constraints $sdc_file
set_wire_values
if {$built} { set_propagated_clock [all_clocks] }
switch $stage {
    route { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
    final { read_spef $results/final.spef }
    default { estimate_parasitics -placement }
}
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# The mesh ports' budget outside the cluster and the clock limits are the
# specification's, the uncertainties the constraints'.
set mesh_port_delay 530
set setup_uncertainty 35
set hold_uncertainty 8
set latency_limit 595
set tap_spread_limit 15

set out [open [stage_file REPORT $results/reports/$stage.rpt] w]
proc say {text} {
    puts $::out $text
    puts $text
}
# 2.0 unless RELEASE names another
set release_name [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : "2.0"}]
say "ncc_cluster $release_name, stage $stage, clocks [expr {$built ? {propagated} : {ideal}}], clk $period ps"

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

# Mesh paths
# Each has the period less the neighbour's 530 ps and the setup uncertainty,
# counted from the mean clock arrival as the constraints count it.
set own [expr {$period - $mesh_port_delay - $setup_uncertainty}]
say "\nMesh paths, worst a group: setup at $setup_corner, $own ps of the spine's own, hold slack at $hold_corner (ps, um)"
say "An input's launch is the reference clock with the port's driver, an output's the launch clock with clock to output;"
say "capture is the capture clock less setup, or the reference clock with the reconvergence credit; padding is the hold cells' share of path."
say [format "%-5s %-9s %7s %6s %6s %7s %7s %7s  %-46s %6s %7s" side group slack use path padding launch capture register away hold]
foreach side {n s e w} {
    set groups [list \
        in [list "in data" "mesh_${side}_in_valid mesh_${side}_in_data\[*\]"] \
        in [list "out ready" "mesh_${side}_out_ready"] \
        out [list "out data" "mesh_${side}_out_valid mesh_${side}_out_data\[*\]"] \
        out [list "in ready" "mesh_${side}_in_ready"]]
    foreach {direction group} $groups {
        lassign $group label patterns
        set ports [get_ports $patterns]
        set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $from_to $ports -path_delay max -corner $setup_corner \
            -group_path_count 1 -sort_by_slack] 0]
        set hold [lindex [find_timing_paths $from_to $ports -path_delay min -corner $hold_corner \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            say [format "%-5s %-9s untimed" $side $label]
            continue
        }
        set slack [get_property $path slack]
        set required [get_property $path required]
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        set padding 0.0
        set previous ""
        foreach point $points {
            set pin [get_full_name [get_property $point pin]]
            if {$previous ne "" && [regexp {^(hold\d+)/Y$} $pin -> cell] && [string match $cell/* [lindex $previous 0]]} {
                set padding [expr {$padding + [get_property $point arrival] - [lindex $previous 1]}]
            }
            set previous [list $pin [get_property $point arrival]]
        }
        if {$direction eq "in"} {
            set launch [expr {$first - $mesh_port_delay}]
            set capture [expr {$required - $period + $setup_uncertainty}]
            set register [get_full_name [get_property $path endpoint]]
            set port [get_full_name [get_property $path startpoint]]
        } else {
            set launch $first
            set capture [expr {$required - $own}]
            set register [get_full_name [get_property $path startpoint]]
            set port [get_full_name [get_property $path endpoint]]
        }
        set inst [$block findInst [regsub {/[^/]+$} $register {}]]
        set away ""
        if {$inst ne "NULL"} {
            lassign [centre [$inst getBBox]] x y
            lassign [port_centre $port] px py
            set away [format %.1f [microns [expr {abs($x - $px) + abs($y - $py)}]]]
        }
        say [format "%-5s %-9s %7.1f %6.1f %6.1f %7.1f %7.1f %7.1f  %-46s %6s %7.1f" $side $label $slack \
            [expr {$own - $slack}] [expr {$last - $first}] $padding $launch $capture [string range $register end-45 end] $away \
            [expr {$hold eq "" ? inf : [get_property $hold slack]}]]
    }
}

# Core port budgets
# The core's constraints give each port group a window from the mean clock
# arrival at the core's registers, which is the tap plus the core's own
# insertion delay. An input must arrive within it, and an output's
# required time must leave the spine no more than it.
set budgets {}
set file [open [stage_file CORE_SDC $repo/sdc/ncc_core_1ghz.sdc]]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$core_clock -(max|min) (-?[\d.]+) \[get_ports \{?([^\]\}]*)\}?\]} \
        $line -> direction side value patterns]} {
        dict set budgets [list $direction $patterns] $side $value
    }
}
close $file
if {![dict size $budgets]} { error "no clk port budgets in the core's constraints" }

# Times at a pin after the rising edge of clk at one corner, as
# {early late} for a rising and a falling signal.
proc pin_times {command pin corner} {
    with_output_to_variable text { $command -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        return [list $rise_early $rise_late $fall_early $fall_late]
    }
    return {}
}

proc known {values} { lsearch -all -inline -regexp $values {^-?[\d.]+$} }

set slew [tap_slew]
set means [dict create]
foreach core [find_cores] {
    set name [lindex $core 0]
    foreach corner $corners {
        set insertion [expr {$built ? [core_insertion $corner $slew] : 0.0}]
        set tap [expr {$built ? [clock_arrival $name/clk $corner] : 0.0}]
        dict set means $name $corner [expr {$tap + $insertion}]
    }
}
say "\nCore port budgets, worst of the eight cores (ps from the core's mean clock arrival; max at $setup_corner, min at $hold_corner)"
say [format "%-34s %-3s %-4s %7s %9s %8s  %s" ports dir side budget seen margin where]
dict for {key limits} $budgets {
    lassign $key direction patterns
    foreach side {max min} {
        if {![dict exists $limits $side]} continue
        set limit [dict get $limits $side]
        set corner [expr {$side eq "max" ? $setup_corner : $hold_corner}]
        set worst ""
        foreach core [find_cores] {
            set name [lindex $core 0]
            set mean [dict get $means $name $corner]
            foreach pin [get_pins [lmap pattern $patterns { string cat $name/ $pattern }]] {
                if {$direction eq "input"} {
                    lassign [pin_times report_arrival $pin $corner] rise_early rise_late fall_early fall_late
                    if {$side eq "max"} {
                        set times [known [list $rise_late $fall_late]]
                        if {![llength $times]} continue
                        set seen [expr {[tcl::mathfunc::max {*}$times] - $mean}]
                    } else {
                        set times [known [list $rise_early $fall_early]]
                        if {![llength $times]} continue
                        set seen [expr {[tcl::mathfunc::min {*}$times] - $mean}]
                    }
                } else {
                    lassign [pin_times report_required $pin $corner] rise_early rise_late fall_early fall_late
                    if {$side eq "max"} {
                        set times [known [list $rise_late $fall_late]]
                        if {![llength $times]} continue
                        set seen [expr {$mean + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$times]}]
                    } else {
                        set times [known [list $rise_early $fall_early]]
                        if {![llength $times]} continue
                        set seen [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$times]}]
                    }
                }
                set margin [expr {$side eq "max" ? $limit - $seen : $seen - $limit}]
                if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $seen [get_full_name $pin]] }
            }
        }
        if {$worst eq ""} {
            say [format "%-34s %-3s %-4s %7s untimed" [string range $patterns 0 33] [string range $direction 0 2] $side $limit]
            continue
        }
        lassign $worst margin seen where
        say [format "%-34s %-3s %-4s %7.0f %9.1f %8.1f  %s" [string range $patterns 0 33] \
            [string range $direction 0 2] $side $limit $seen $margin $where]
    }
}

# Clock latency
# From the clk pin to every register of the spine and, through each tap,
# to the core's latest and earliest clock pins as its view gives them.
# The leaves are balanced at SS, so their spread at FF is shown as well.
if {$built} {
    say "\nClock latency from the clk pin (ps, late and early), limit $latency_limit to any flop or SRAM, taps within $tap_spread_limit"
    set spine_pins {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master eq $core_master} continue
        lappend spine_pins [get_full_name $pin]
    }
    set leaves [dict create]
    foreach net [lsort [leaf_nets]] {
        dict set leaves $net [lmap pin [leaf_registers $net] { string map {\\ {}} $pin }]
    }
    foreach corner $corners {
        lassign [core_clock_paths $corner $slew] core_early core_late
        set taps {}
        set core_times {}
        set core_late_times {}
        foreach core [find_cores] {
            lassign [pin_times report_arrival [get_pins [lindex $core 0]/clk] $corner] early late
            lappend taps [expr {($early + $late) / 2}]
            lappend core_times [expr {$early + $core_early}] [expr {$late + $core_late}]
            lappend core_late_times [expr {$late + $core_early}] [expr {$late + $core_late}]
        }
        set times [dict create]
        foreach pin $spine_pins {
            set found [pin_times report_arrival [get_pins $pin] $corner]
            if {[llength $found]} { dict set times $pin [lrange $found 0 1] }
        }
        set early [lmap value [dict values $times] { lindex $value 0 }]
        set late [lmap value [dict values $times] { lindex $value 1 }]
        set latest [tcl::mathfunc::max {*}$late {*}$core_times]
        set earliest [tcl::mathfunc::min {*}$early {*}$core_times]
        say [format "%s taps %.1f to %.1f (spread %.1f), core registers %.1f to %.1f, spine registers %.1f to %.1f (%d on clk)" \
            $corner [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
            [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] \
            [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [dict size $times]]
        dict for {net pins} $leaves {
            set middles {}
            foreach pin $pins {
                if {[dict exists $times $pin]} { lappend middles [mean [dict get $times $pin]] }
            }
            if {![llength $middles]} continue
            say [format "%s leaf %-20s %5d registers, %.1f to %.1f, mean %.1f (midway)" $corner $net [llength $middles] \
                [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] [mean $middles]]
        }
        set skew [expr {$latest - [tcl::mathfunc::min {*}$late {*}$core_late_times]}]
        say [format "%s latest %.1f ps%s, skew %.1f ps between late arrivals, %.1f ps from the earliest early arrival" \
            $corner $latest [expr {$corner eq $setup_corner ? " (limit $latency_limit)" : ""}] $skew [expr {$latest - $earliest}]]
    }
}

# Whole design
# The worst path of each kind, by where it starts and ends: a port of the
# cluster, the spine or a core.
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_core_[lr][0-3]} $name]} { return core }
    if {[llength [get_ports -quiet $name]]} { return port }
    return spine
}

say "\nWorst paths by kind"
foreach corner $corners {
    foreach {delay label} {max setup min hold} {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
            set kind "[owner [get_property $path startpoint]] -> [owner [get_property $path endpoint]]"
            if {[dict exists $worst $kind]} continue
            dict set worst $kind [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        dict for {kind value} $worst {
            lassign $value slack start end
            say [format "%s %-5s %-15s %7.1f  %s -> %s" $corner $label $kind $slack $start $end]
        }
    }
}
close $out
