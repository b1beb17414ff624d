source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
source $::env(FLOW_DIR)/decap.tcl
check_placement -verbose
source $::env(FLOW_DIR)/trace_chains.tcl

write_db $::env(RESULTS_DIR)/filled.odb
write_def $::env(RESULTS_DIR)/filled.def

# timing on extracted wires; the kit has one set of rules for both corners
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/filled.spef
read_spef $::env(RESULTS_DIR)/filled.spef
set stage filled
source $::env(FLOW_DIR)/backend_timing.tcl
