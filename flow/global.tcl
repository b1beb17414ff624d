source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/spares.tcl

global_placement -timing_driven -density 0.6

source $::env(FLOW_DIR)/stitch.tcl

# Global placement leaves cells over the macros and their halos, and the stitch puts its buffers
# where their loads are, so the stage ends with a legal placement for the checks that read it.
detailed_placement
check_placement -verbose

set stage global
source $::env(FLOW_DIR)/timing.tcl

write_db $::env(RESULTS_DIR)/global.odb
write_def $::env(RESULTS_DIR)/global.def
write_verilog $::env(RESULTS_DIR)/global.v
