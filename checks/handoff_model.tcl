# one corner's timing model in a plain timer, instanced once in a parent that brings every pin out
set model $::env(HANDOFF_MODEL)
set parent $::env(HANDOFF_PARENT)
foreach path [list $model $parent] {
    if {![file isfile $path]} {
        puts "FAIL handoff_models: no file $path"
        exit 1
    }
}
source $::env(FLOW_DIR)/geometry.tcl

read_liberty $model
set cells [get_lib_cells -quiet */$::env(DESIGN)]
if {[llength $cells] != 1} {
    puts "FAIL handoff_models: $model holds [llength $cells] cells named $::env(DESIGN)"
    exit 1
}
puts "model [get_full_name $cells] area [get_property $cells area] die [expr {$die_width * $die_height}]"

read_verilog $parent
link_design $::env(DESIGN)_parent
puts "model pins [llength [get_pins u_block/*]] ports [llength [get_ports *]]"

# Every data port gets a zero budget against both clocks, so that each arc of the model shows as a path
# of the clock it belongs to. clk runs at the grade's period.
create_clock -name clk -period $::env(HANDOFF_PERIOD_PS) [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|hclk)$}]
foreach clock {clk hclk} {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
    set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
}
foreach clock {clk hclk} {
    foreach side {max min} {
        set outputs 0
        set inputs 0
        set early {}
        set late {}
        foreach path [find_timing_paths -path_delay $side -from [get_clocks $clock] -to [get_clocks $clock] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property [get_property $path endpoint] direction] eq "output"} {
                incr outputs
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
                set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
            } else {
                incr inputs
            }
        }
        puts "model arcs $clock $side outputs $outputs inputs $inputs clock_to_output $early $late"
    }
}
