set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $::env(THREADS)

# lvt at ss, macros last
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $libs/asap7sc7p5t_$group
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
}

read_lef $::env(KIT_DIR)/tech.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $::env(KIT_DIR)/setRC.tcl

# The platform's small xp cells crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin, and scan
# flops, latches and the set/reset flop come in only through the scan step or the rtl.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synchronizers are built as modules of their own, so that their flops and the reset bypass mux
# are never merged into the logic they feed and the crossing checks can find them.
set_keep_hierarchy -ports crummock_cc_reset_sync crummock_cc_sync

read_rtl -top $::env(DESIGN_TOP) {*}[split $::env(RTL_PARAMETERS)] $::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -group_path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
