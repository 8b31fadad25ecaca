# Clock paths of the boundary and worst paths of one flat session, launch and capture side by side

set flat_session $::env(SESSION)
set clock_paths_file $::env(OUT)
if {![file readable $flat_session]} { error "clock paths: no flat session at $flat_session" }

# Design and constraints
# The flat session is run once more here, so that the design is read and
# constrained exactly as check-flat reads it. Its own result goes beside
# ours, where the report compares it with the session that it reuses.
set ::env(OUT) $clock_paths_file.flat
source [file join [file dirname [file normalize [info script]]] .. .. checks flat_timing.tcl]

proc path_ends {start end} {
    if {[llength [get_ports -quiet $start]]} {
        set from [list -from [get_ports $start]]
    } else {
        set pin [get_pins $start]
        set from [list -from [get_cells -of_objects $pin] -through $pin]
    }
    if {[llength [get_ports -quiet $end]]} {
        return [list {*}$from -to [get_ports $end]]
    }
    return [list {*}$from -to [get_pins $end]]
}

# Paths
# Every crossing and worst path that the flat session lists is reported
# again with both clock paths expanded, for the pin where they part and
# the pessimism that the common part gives back.
set listed [open $flat_session]
set lines [split [read $listed] "\n"]
close $listed

set clock_paths [open $clock_paths_file.part w]
puts $clock_paths "session [lindex [regexp -inline {^session (\S+ \S+)} [lindex $lines 0]] 1]"
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        crossing { lassign [lrange $words 1 end] side group from to slack start end }
        worst { lassign [lrange $words 1 end] side slack start end }
        default continue
    }
    set delay [dict get {setup max hold min} $side]
    with_output_to_variable text {
        report_checks {*}[path_ends $start $end] -path_delay $delay -format full_clock_expanded -digits 3
    }
    puts $clock_paths "path [join $words]"
    puts $clock_paths [string trim $text]
    puts $clock_paths "end path"
}
puts $clock_paths "end"
close $clock_paths
file rename -force $clock_paths_file.part $clock_paths_file
