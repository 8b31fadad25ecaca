# ncc_cluster release 1.1 settings, on top of the released cluster's own

source [file join [file dirname [info script]] .. cluster config.tcl]

proc eco_file {variable} {
    if {![info exists ::env($variable)]} { error "$variable is not set" }
    return $::env($variable)
}

set reports [eco_file ECO_REPORTS]
file mkdir $reports

# Spares
# One set of these a point, with its own tie cell on every input. The kit
# has no MUX2, so AO22 stands in as the 2:1 multiplexer (one select and its
# inverse from the set's INVx2). The flop's clock is tied low like its data,
# and it is hung on the clock tree only when a fix uses it.
set spare_masters {
    dff DFFHQNx1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    tie_low TIELOx1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
}
set spare_tie tie_low
set spare_prefix spare_
set spare_fill_prefix spare_fill_

# Every point of the spine's logic should have a set within this reach (um).
set spare_reach 20.0

# A set goes into the free run nearest its point within this distance (um).
set spare_search 12.0

# Markers in a router report. The router writes the file even when it finds
# nothing, so a missing or unread report stops the stage.
proc router_violations {report} {
    if {![file exists $report]} { error "no router report $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set count [llength [regexp -all -inline -line {^\s*srcs:} $text]]
    if {$count == 0 && [string trim $text] ne ""} { error "$report holds no marker that can be read" }
    return $count
}
