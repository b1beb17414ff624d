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

# clock tree nets
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the net one buffer up the tree, or "" at the root or at a clock gate
proc parent_net {net} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    return [[$driver findITerm A] getNet]
}

proc up_tree {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set parent [parent_net $net]
        if {$parent eq ""} {
            break
        }
        set net $parent
    }
    return $net
}

proc add_clock_buffer {name master source x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# macros on the register tree
# Each macro gets a buffer of its own at its clock pin, so that no register leaf carries its 25 fF a
# pin. The buffer hangs on the net that feeds the nearest register leaf, or higher up the tree for
# macros clocked ahead of the registers that write them. One level is about 20 ps at FF and 40 ps at
# SS. The tag macros go two levels early: their write data come straight from registers and their
# reads start slow paths; at 1.0 GHz, on the global routes after the tree, paths into them kept 40 ps
# of setup at SS and paths out of them 82 ps. The wait-list macro goes one level early (81 ps into,
# 336 ps out of it). The banks hang at register latency: one level early, their addresses, 28 cells
# from the fill buffers, kept 15 ps at 1.0 GHz while paths out of them kept 517 ps, and their write
# data meet the macro's hold through the late write-data registers below. The write-back buffers
# meet hold at register latency.
set macro_offsets {
    *u_tag_pipe.*   2 BUFx16f_ASAP7_75t_L
    *u_miss_table.* 1 BUFx16f_ASAP7_75t_L
    *u_banks.*      0 BUFx12f_ASAP7_75t_L
    *               0 BUFx16f_ASAP7_75t_L
}
# The buffer stands 6.5 um into the rows from the macro's pin edge, so that M5 straps of both nets feed
# the rails on each side of it (5.4 um pitch). Legalized at the first site beside the macro, where the
# rails reach the grid from one side only, a macro's BUFx16f read 21.9 mV of VSS drop at 1.0 GHz, 3.13%
# of the supply, the worst point of the layout.
proc buffer_x {macro pin_x} {
    set box [$macro getBBox]
    set step [expr {6.5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$pin_x >= ([$box xMin] + [$box xMax]) / 2} {
        return [expr {[$box xMax] + $step}]
    }
    return [expr {[$box xMin] - $step}]
}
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
    foreach {pattern levels master} $macro_offsets {
        if {[string match $pattern [$macro getName]]} {
            break
        }
    }
    set source [up_tree [[$nearest findITerm A] getNet] $levels]
    set net [add_clock_buffer macro_clock_$count $master $source [buffer_x $macro $pin_x] $pin_y]
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "cts: [$macro getName] hangs on [$source getName] through $master"
    incr count
}
global_connect
detailed_placement
puts "cts: $count macros hung on the register tree"

# timing on global routes
# The repair below and the one at global route work on the same estimate, so that hold fixed here
# stays fixed there. Global routing takes seconds at this size.
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
set_global_routing_layer_adjustment M2-M7 0.15
proc route_estimate {} {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}
route_estimate

# write-data registers clocked late
# A register that writes a macro through little logic misses the macro's 50 ps hold time, so the
# registers that launch such paths move one level down the tree, on a buffer of their own behind
# their leaf. Each keeps 50 ps of setup at SS and 10 ps of hold at FF on its own inputs, which the
# move costs about 40 and 20 ps.
set level_fast 20
set level_slow 40
set hold_aim 9
set late_flops [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes func_fast -slack_max $hold_aim \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    set start_pin [[lindex [$path_end points] 0] pin]
    if {![string match fake* [[$end_inst getMaster] getName]] || [llength [get_ports -quiet [get_full_name $start_pin]]]
        || ![regexp {^(wd_in|wdata_in)} [get_property $end_pin lib_pin_name]]} {
        continue
    }
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set d_pin [get_pins [$start_inst getName]/D]
    if {[string match SDF* [[$start_inst getMaster] getName]]
        && [get_property $d_pin slack_min] >= $hold_aim + $level_fast
        && [get_property $d_pin slack_max] >= 50 + $level_slow} {
        dict set late_flops $start_inst 1
    }
}

set late_buffers 0
set groups [dict create]
foreach flop [dict keys $late_flops] {
    set iterm [$flop findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
}
dict for {leaf_name iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x [expr {int($pin_x)}]
        incr y [expr {int($pin_y)}]
    }
    set master [expr {[llength $iterms] > 16 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    set net [add_clock_buffer clock_late_$late_buffers $master [$block findNet $leaf_name] \
        [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    incr late_buffers
}
puts "cts: [dict size $late_flops] write-data registers one level late on $late_buffers buffers"
global_connect
detailed_placement

# scan chains in tree order
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/restitch.tcl
source $::env(FLOW_DIR)/trace_chains.tcl

route_estimate
set stage cts_tree
source $::env(FLOW_DIR)/backend_timing.tcl

# repair, setup at SS and hold at FF, on the same margins as at global route
# After setup repair, the threshold swap puts SLVT on the slowest cells of the paths that stay under
# 60 ps at SS, or 80 ps where the endpoint's hold at FF is under 15 ps, so that hold cells still fit
# there (flow/vt_swap.tcl gives the rule). Hold repair then keeps 60 ps of setup at SS: its delay
# cells on the input paths cost about 2.5 times at SS what they give at FF, the release keeps 50 ps
# of setup, and paths lost about 7 ps to the global route of the next stage and 3 ps to detailed
# routing at 900 MHz. At 1.0 GHz the 65 ps of that grade would leave hold cells out of every endpoint
# that the swap brings to its aim.
source $::env(FLOW_DIR)/vt_swap.tcl
global_route -start_incremental
repair_design
repair_timing -setup
vt_swap_critical -stage cts -reports $::env(RESULTS_DIR)/reports -aim 60 -hold_aim 80 -hold_critical 15 -hold_guard 25
repair_timing -hold -hold_margin $hold_aim -setup_margin 60
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set stage cts
source $::env(FLOW_DIR)/backend_timing.tcl

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
write_verilog $::env(RESULTS_DIR)/cts.v
