# the functional constraints as the timer reads them at one core period, written back out
foreach name {GRADE_NETLIST GRADE_SDC GRADE_OUT DESIGN FLOW_DIR PLATFORM_DIR MACROS CLK_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL sdc_grade: $name is not set"
        exit 1
    }
}
foreach path [list $::env(GRADE_NETLIST) $::env(GRADE_SDC)] {
    if {![file isfile $path]} {
        puts "FAIL sdc_grade: no file $path"
        exit 1
    }
}
set corner slow
source $::env(FLOW_DIR)/corner_libraries.tcl

read_verilog $::env(GRADE_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(GRADE_SDC)
write_sdc -digits 4 $::env(GRADE_OUT)

foreach port [get_ports *] {
    puts "grade port [get_full_name $port] [get_property $port direction]"
}
