# SRAM roles, found by master and by the wrapper hierarchy around each macro

# Returns a dict role -> list of instances: fanin_directory, fanin_entries,
# fanout_directory, fanout_entries, weight_bank, state_memory. Weight banks and
# state memories are ordered by engine number.
proc find_srams {} {
    set roles [dict create]
    set engines [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set name [string tolower [$inst getName]]
        set fanin [regexp {fan_?in} $name]
        set fanout [regexp {fan_?out} $name]
        set engine [regexp {engine[^0-9]*([0-9]+)} $name -> number]
        switch -glob -- $master {
            fakeram7_256x32 {
                if {$fanin == $fanout} { error "directory $name is neither fan-in nor fan-out" }
                set role [expr {$fanin ? "fanin_directory" : "fanout_directory"}]
            }
            fakeram_256x64 {
                set role [expr {$engine ? "weight_bank" : "fanin_entries"}]
            }
            fakeram7_128x64 { set role fanout_entries }
            fakeregfile_64x64 {
                if {!$engine} { error "state memory $name names no engine" }
                set role state_memory
            }
            default { error "unexpected macro $name ($master)" }
        }
        if {$engine} {
            dict lappend engines $role [list $number $inst]
        } else {
            dict lappend roles $role $inst
        }
    }
    dict for {role numbered} $engines {
        dict set roles $role [lmap pair [lsort -integer -index 0 $numbered] { lindex $pair 1 }]
    }
    foreach role {fanin_directory fanin_entries fanout_directory fanout_entries} {
        if {![dict exists $roles $role] || [llength [dict get $roles $role]] != 1} {
            error "expected exactly one $role"
        }
    }
    if {[llength [dict get $roles weight_bank]] != [llength [dict get $roles state_memory]]} {
        error "weight banks and state memories differ in number"
    }
    return $roles
}

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
