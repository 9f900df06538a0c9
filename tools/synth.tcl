set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set top cistus
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so flops and clock buffers come from it.
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN for the later swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# REGISTERS
# Registers keep their source names and polarity so that the register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_icg]

# Inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# RESULTS
report_results
write_netlist -flat $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
