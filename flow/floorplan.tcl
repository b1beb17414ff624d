source $::env(FLOW_DIR)/geometry.tcl

read_lef $::env(KIT_DIR)/tech.lef
foreach flavour {L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(KIT_DIR)/make_tracks.tcl

report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
