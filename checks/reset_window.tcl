# the window around a clk edge in which the flops that sample rst_n can disagree or go metastable
set corner $::env(WINDOW_CORNER)
foreach path [list $::env(WINDOW_NETLIST) $::env(WINDOW_SPEF)] {
    if {![file isfile $path]} {
        puts "FAIL reset_window: no file $path"
        exit 1
    }
}
source $::env(FLOW_DIR)/corner_libraries.tcl
read_verilog $::env(WINDOW_NETLIST)
link_design $::env(DESIGN)

# The pin is timed as an input at the clock edge without its exception, so that each flop's setup slack
# gives how long before the edge rst_n must change and its hold slack how long after.
create_clock -name clk -period $::env(WINDOW_PERIOD_PS) [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay 0 -clock clk [get_ports rst_n]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports rst_n]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
read_spef $::env(WINDOW_SPEF)
puts "window $corner period [get_property [get_clocks clk] period]"

set flops {}
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend flops $pin
    }
}
if {![llength $flops]} {
    puts "FAIL reset_window: no register samples rst_n at the $corner corner"
    exit 1
}
foreach pin $flops {
    set setup [get_property [lindex [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay min] 0] slack]
    if {$setup eq "" || $hold eq ""} {
        puts "FAIL reset_window: no path from rst_n to [get_full_name $pin] at the $corner corner"
        exit 1
    }
    puts [format "window %s %s %.1f %.1f" $corner [get_full_name $pin] $setup $hold]
}
