source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/global.odb
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(FLOW_DIR)/trace_chains.tcl

set stage detail
source $::env(FLOW_DIR)/timing.tcl

write_db $::env(RESULTS_DIR)/detail.odb
write_def $::env(RESULTS_DIR)/detail.def
write_verilog $::env(RESULTS_DIR)/detail.v
