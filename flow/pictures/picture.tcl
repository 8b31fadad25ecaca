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

# Cells and SRAMs only: the wires and the grid would hide them.
set view {}
if {[info exists ::env(AREA)]} { set view [list -area $::env(AREA)] }
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 600}]
save_image -width $width {*}$view \
    -display_option {Layers/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PNG)
