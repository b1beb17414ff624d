set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                       OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                       SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
}

# as in synthesis: no crowded xp cells, no flops without a scan twin, no new scan flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# SLVT cells are read for the threshold swap of later stages, and no placement repair may pick them
set_dont_use {*_ASAP7_75t_SL}
