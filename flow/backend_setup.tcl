# libraries of the slow and the fast corner, LVT and SLVT; the macros have a typical view only, so it
# serves both
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner process} {slow SS fast FF} {
    set corner_libraries($corner) {}
    foreach flavour {LVT SLVT} {
        foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                           OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                           SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
            read_liberty $libs/asap7sc7p5t_$group
            lappend corner_libraries($corner) $libs/asap7sc7p5t_$group
        }
    }
}
foreach macro $::env(MACROS) {
    read_liberty $libs/$macro.lib
    lappend corner_libraries(slow) $libs/$macro.lib
    lappend corner_libraries(fast) $libs/$macro.lib
}
set scenes {}

# as in synthesis and placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# SLVT cells come only from the threshold swap of critical cells, never from repair, the tree builder or
# hold repair, which would otherwise pick them wherever they are faster.
set_dont_use {*_ASAP7_75t_SL}

# hold cells
# Hold repair strings up to six BUFx2 on a path where a single delay cell would do, so the library's
# four hold buffers come off the platform's list of crowded xp cells. Each has one input and one
# output pin. At FF, with a light load, HB1xp67 takes about 11 ps in 0.058 um2 (a BUFx2 takes 12 ps
# in 0.073), HB2xp67 17 ps in 0.073, HB3xp67 23 ps in 0.087 and HB4xp67 30 ps in 0.102, the area of
# a BUFx4.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
