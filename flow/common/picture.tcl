# Layout picture from a DEF, for run records
# openroad, with env DEF and PNG (absolute paths) and QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Cells and SRAMs only: the wires and the grid would hide them.
save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PNG)
