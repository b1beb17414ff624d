set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail"}]

read_lef $::env(KIT_DIR)/tech.lef
foreach flavour {L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# cells and macros only; the rails and straps would hide the rows
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(RESULTS_DIR)/$stage.png"}]
save_image {*}$options -width $width $file
