# Every wire, patch and via of every signal net of a core DEF, one sorted line each

source [file join [file dirname [info script]] .. core config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def [stage_file IN_DEF ""]

proc via_name {shape} {
    if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getBlockVia] }
    return [$via getName]
}

set lines {}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            lappend lines "$name [via_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            lappend lines "$name [via_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
set file [open [stage_file OUT_SHAPES ""] w]
puts $file [join [lsort $lines] "\n"]
close $file
puts "Shapes: [llength $lines]"
