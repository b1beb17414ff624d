# cell libraries of one corner, LVT and SLVT; the macros have a typical view only, so it serves every corner
set process [dict get {slow SS fast FF typical TT} $corner]
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                       OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                       SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
}
