# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC [NAME=VALUE ..]

lassign $argv top out sdc
set parameters [lrange $argv 3 end]
file mkdir $out
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# libraries, slow corner, RVT first
set kit $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# SRAMs last, since the first library sets the units
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
if {$top eq "ncc_core"} {
    foreach sram $srams {
        read_liberty $kit/lib/NLDM/$sram.lib
    }
}

# The cluster takes the core's own slow view once it exists, else a black box.
# CORE_VIEW names another core's view, such as the 1 GHz core's.
set core_view build/ncc_core/views/ncc_core_slow.lib
if {[info exists env(CORE_VIEW)]} {
    set core_view $env(CORE_VIEW)
}
set core_box [expr {$top eq "ncc_cluster" && ![file exists $core_view]}]
if {$top eq "ncc_cluster" && !$core_box} {
    read_liberty $core_view
}

# wires
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {$top eq "ncc_core"} {
    foreach sram $srams {
        read_lef $kit/lef/$sram.lef
    }
}
flow_source $kit/setRC.tcl

# cells
# Half-drive cells stay barred as on the platform; hold repair may free the
# HB delay cells later. Scan flops come in after the floorplan, and only flops
# with a scan twin (DFFHQN to SDFH) are mapped, so DFFHQx4 is barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the layout can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates, with the test enable tied low until scan connects it
set_clock_gating -cells ICGx1_ASAP7_75t_R

# sources, from RTL_ROOT where a patched copy of the RTL is synthesized
set rtl [expr {[info exists env(RTL_ROOT)] ? $env(RTL_ROOT) : "rtl"}]
set sources [lsort [glob $rtl/common/*.v]]
switch $top {
    ncc_core {
        lappend sources {*}[lsort [glob $rtl/mem/*.v]] {*}[lsort [glob $rtl/core/*.v]]
    }
    ncc_cluster {
        lappend sources {*}[lsort [glob $rtl/spine/*.v]] $rtl/ncc_cluster.v
        if {$core_box} {
            lappend sources $rtl/core/ncc_core.v
            read_rtl -blackbox ncc_core
        }
    }
}
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

# netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
