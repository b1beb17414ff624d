source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/detail.odb

# the tree is built in the functional mode alone
set modes func
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at 51 ohm/um. Above the leaves the tree routes on M4 to M7, at 12
# to 20 ohm/um, so clock wires are priced as M5.
set_wire_rc -clock -layer M5

# memory clock pins off the net
# The tree builder would balance the macros on a tree of their own, at a latency apart from the
# registers, so their clock pins are taken off clk here and hung on the register tree below.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macros {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        if {$inst ni $macros} {
            lappend macros $inst
        }
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# trees of clk and hclk
# Options that only the layout tool has, such as a bound on skew, come in through CTS_ARGS.
set tree_options [list -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
if {[info exists ::env(CTS_ARGS)]} {
    lappend tree_options {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_options
report_cts

# register leaves of clk ahead of the clock gates
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set registers 0
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $inst
        } else {
            lappend pending $output
        }
    }
}
puts "cts: clk has [llength $leaves] register leaves ahead of the clock gates"

# macros on the register tree
# Each macro gets a buffer of its own at its clock pin, driven from the net that feeds the nearest
# register leaf, so that it is clocked with the registers around it and no register leaf carries its
# 25 fF a pin. The register files have two clock pins, so theirs is the stronger buffer.
set count 0
foreach macro $macros {
    set pins {}
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $macro} {
            lappend pins $iterm
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set master [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr count
}
global_connect
detailed_placement
puts "cts: $count macros hung on the register tree"

# both modes with the built tree
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
estimate_parasitics -placement
set stage cts_tree
source $::env(FLOW_DIR)/backend_timing.tcl

# repair, setup at SS and hold at FF
# Hold repair keeps 40 ps of setup slack, because the memory inputs need about 60 ps of padding at FF
# and the same buffers cost about twice that at SS.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 -setup_margin 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/backend_timing.tcl

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
write_verilog $::env(RESULTS_DIR)/cts.v
