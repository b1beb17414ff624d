# named ports of a sign-off run in a plain timer, one mode at one corner
proc fail {message} {
    puts "FAIL worst_paths: $message"
    exit 1
}

foreach name {WORST_CORNER WORST_NETLIST WORST_SPEF WORST_SDC WORST_PORTS DESIGN FLOW_DIR PLATFORM_DIR MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(WORST_NETLIST) $::env(WORST_SPEF) $::env(WORST_SDC)] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}
set corner $::env(WORST_CORNER)
source $::env(FLOW_DIR)/corner_libraries.tcl

read_verilog $::env(WORST_NETLIST)
link_design $::env(DESIGN)

# The parasitics come first, so that the port budgets are measured from the extracted clock arrivals as
# sign-off measures them.
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

report_units
foreach clock [all_clocks] {
    puts "worst_paths clock [get_full_name $clock] [get_property $clock period]"
}

# clock arrivals at the pins that sign-off's port budgets refer to
foreach name [expr {[info exists ::env(WORST_REFERENCES)] ? $::env(WORST_REFERENCES) : ""}] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "no pin $name in the netlist"
    }
    puts "worst_paths arrival $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

set side [dict get {slow max fast min} $corner]
foreach name $::env(WORST_PORTS) {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        fail "no port $name in the netlist"
    }
    set direction [get_property $port direction]
    set through [expr {$direction eq "output" ? "-to" : "-from"}]
    puts "worst_paths port $name $direction begin"
    report_checks -path_delay $side $through $port -format full -fields {fanout cap slew} -digits 2
    puts "worst_paths port $name end"
}
