# cell libraries of one corner; the macros have a typical view only, so it serves every corner
set process [dict get {slow SS fast FF typical TT} $corner]
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach group [list AO_LVT_${process}_nldm_211120.lib.gz INVBUF_LVT_${process}_nldm_220122.lib.gz \
                   OA_LVT_${process}_nldm_211120.lib.gz SEQ_LVT_${process}_nldm_220123.lib \
                   SIMPLE_LVT_${process}_nldm_211120.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$group
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
}
