# hand-off views of the routed block, one corner a session so that no corner's delays leak into another's
set corner $::env(VIEW_CORNER)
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

read_db $::env(RESULTS_DIR)/final.odb
source $::env(KIT_DIR)/setRC.tcl

# The functional constraints without their driving cells, which would otherwise add the driver's
# delay into every input arc of the model.
set views $::env(RESULTS_DIR)/views
file mkdir $views
set source [open $::env(SDC_FILE)]
set stripped [open $views/$::env(DESIGN).$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $stripped $line
    }
}
close $source
close $stripped
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN).$corner.sdc
read_spef $::env(RESULTS_DIR)/final.spef

write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
