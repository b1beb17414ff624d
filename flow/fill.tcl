source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl

# fill cells in every gap of the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
source $::env(FLOW_DIR)/trace_chains.tcl

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $::env(RESULTS_DIR)/final.v

# timing on extracted wires; the kit has one set of rules for both corners
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set stage final
source $::env(FLOW_DIR)/backend_timing.tcl
