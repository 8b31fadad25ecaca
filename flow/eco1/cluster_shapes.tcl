# Every wire, patch and via of every signal net of a DEF, one sorted line each

source [file join [file dirname [info script]] cluster_config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $core_lef
read_def [eco_file IN_DEF]

proc shape_line {net shape via} {
    if {$via ne ""} {
        return "[$net getName] $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    return "[$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

proc via_name {shape} {
    if {![$shape isVia]} { return "" }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getBlockVia] }
    return [$via getName]
}

set lines {}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            lappend lines [shape_line $net $shape [via_name $shape]]
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            lappend lines [shape_line $net $box [via_name $box]]
        }
    }
}
set file [open [eco_file OUT_SHAPES] w]
puts $file [join [lsort $lines] "\n"]
close $file
puts "Shapes: [llength $lines]"
