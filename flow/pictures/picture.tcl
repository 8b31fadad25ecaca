# Layout picture from a DEF, for run records
# openroad, with env DEF and PNG (absolute paths) and QT_QPA_PLATFORM=offscreen;
# env LEFS adds the LEFs of hardened blocks, env AREA (x0 y0 x1 y1 in um) and
# WIDTH narrow the view

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# View
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
} else {
    lassign [ord::get_die_area] x0 y0 x1 y1
    set margin [expr {0.01 * max($x1 - $x0, $y1 - $y0)}]
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 700}]

# Signal wires, one colour a layer (#RRGGBBAA)
set wire_colors {
    M2 #4060ff18
    M3 #ff404018
    M4 #40ff4018
    M5 #ffd04018
    M6 #40e0ff20
    M7 #ff60ff20
}

# Layer colours can only be set with the GUI running, so the picture is
# drawn inside a hidden GUI session rather than by save_image alone. A
# picture that cannot be written is only a warning there, hence the check.
file delete -force $::env(PNG)
gui::show {
    # Cells and SRAMs under faint signal wires, without grid, fill or names
    gui::set_display_controls {Shape Types/Special Routing/*} visible false
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false
    gui::set_display_controls {Misc/Instances/Blockages} visible false
    gui::set_display_controls {Layers/*} visible false
    foreach {layer color} $wire_colors {
        gui::set_display_controls Layers/$layer visible true
        gui::set_display_controls Layers/$layer color $color
    }
    save_image -area $area -width $width $::env(PNG)
} false
if {![file exists $::env(PNG)]} { error "no picture written to $::env(PNG)" }
