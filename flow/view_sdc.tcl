# standalone constraints of the routed block at one corner, the port budgets resolved on its clock tree
set corner $::env(VIEW_CORNER)
if {![info exists ::env(VIEW_SPEF)] || ![file isfile $::env(VIEW_SPEF)]} {
    error "view_sdc: VIEW_SPEF must name the parasitics of the routed block"
}
source $::env(FLOW_DIR)/corner_libraries.tcl

read_db $::env(RESULTS_DIR)/final.odb
source $::env(KIT_DIR)/setRC.tcl

# The parasitics come first, so that the budgets are measured from the extracted clock arrivals, as
# sign-off measures them.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set views $::env(RESULTS_DIR)/views
file mkdir $views
set written $views/$::env(VIEW_NAME).sdc
write_sdc -digits 4 $written.body
set body [open $written.body]
set handle [open $written w]
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? " for a clk period of $::env(CLK_PERIOD_PS) ps" : ""}]
puts $handle "# written by flow/view_sdc.tcl from $::env(VIEW_SDC)$period on the routed block at the $corner corner\
    ($process) with [file tail $::env(VIEW_SPEF)]"
puts -nonewline $handle [read $body]
close $body
close $handle
file delete $written.body
