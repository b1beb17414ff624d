source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density 0.6

source $::env(FLOW_DIR)/stitch.tcl

set stage global
source $::env(FLOW_DIR)/timing.tcl

write_db $::env(RESULTS_DIR)/global.odb
write_def $::env(RESULTS_DIR)/global.def
