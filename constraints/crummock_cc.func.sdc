# speed grade
# The core period in ps is a variable of the mode: CLK_PERIOD_PS, 1111 for the 900 MHz grade and 1000 for
# the 1.0 GHz grade, given by the sign-off configuration's mode and by the make files to synthesis, the
# layout and the views. Every figure below that follows the core clock is a share of it, rounded up
# (to 0.1 ps for the uncertainty, to 1 ps for the rest), since each limit is a least value.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "constraints: CLK_PERIOD_PS, the core period in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
# setup uncertainty 3%, shader ports 65%, AXI ports 45%, scan ports in this mode 50%, and the asynchronous
# bounds one core period
set clk_setup_uncertainty [expr {ceil($clk_period * 0.3 - 1e-6) / 10.0}]
set shader_budget [expr {int(ceil($clk_period * 0.65 - 1e-6))}]
set axi_budget [expr {int(ceil($clk_period * 0.45 - 1e-6))}]
set scan_budget [expr {int(ceil($clk_period * 0.50 - 1e-6))}]
set core_bound [expr {int(ceil($clk_period - 1e-6))}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift and the reset bypass are off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so their delays and setup times take 10%
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# shader engine ports
set shader_inputs [get_ports -filter "direction == input" sh_*]
set shader_outputs [get_ports -filter "direction == output" sh_*]
set_input_delay {*}$core -max $shader_budget $shader_inputs
set_input_delay {*}$core -min 0 $shader_inputs
set_output_delay {*}$core -max $shader_budget $shader_outputs
set_output_delay {*}$core -min 0 $shader_outputs

# L2 AXI4 port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# scan chains 0 to 6 carry no data in this mode, but once stitched their end registers still reach the
# pins, so the pins keep half a period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# rst_n is asynchronous and reaches only the first stage of the core reset synchronizer and the first flop of
# each port reset pair in this mode. It is bounded to one core period without a hold check. The zero input
# delay only names its clock, so that the flops do not show as unconstrained endpoints.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set fabric [at_mean_arrival hclk]

# AHB-Lite port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain 7, half a period outside as for the core chains
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# hresetn is asynchronous like rst_n, and is bounded to one fabric period without a hold check.
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clk and hclk are asynchronous. Every path between them ends on a two-flop synchronizer or on data held
# under a synchronized toggle, so both directions are bounded to the core period without a hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
