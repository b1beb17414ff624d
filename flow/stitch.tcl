set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scan_common.tcl

proc add_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# clock domain of each scan flop
set domain [dict create]
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[dict exists $domain $inst]} {
                error "stitch: [$inst getName] is clocked by both clocks"
            }
            dict set domain $inst $clock
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        && ![dict exists $domain $inst]} {
        error "stitch: [$inst getName] has no clock"
    }
}

# Chains 0 to 6 share the clk flops in seven east-west strips of equal count, and chain 7 takes the
# hclk flops. Each strip is walked in bands, west along the first and back east along the next, so
# that every chain starts and ends near the scan pins on the east edge.
proc order_strip {flops} {
    set placed {}
    foreach flop $flops {
        lappend placed [list $flop {*}[centre $flop]]
    }
    set placed [lsort -integer -index 2 $placed]
    set count [llength $placed]
    set low [lindex $placed 0 2]
    set high [lindex $placed end 2]
    set bands [expr {max(2, 2 * int(round(($high - $low) / (8.0 * [[ord::get_db_block] getDbUnitsPerMicron]))))}]
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $placed [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        if {$band % 2 == 0} {
            set members [lsort -integer -decreasing -index 1 $members]
        } else {
            set members [lsort -integer -index 1 $members]
        }
        foreach member $members {
            lappend ordered [lindex $member 0]
        }
    }
    return $ordered
}

set core_flops {}
set fabric_flops {}
dict for {flop clock} $domain {
    if {$clock eq "clk"} {
        lappend core_flops [list $flop [lindex [centre $flop] 1]]
    } else {
        lappend fabric_flops $flop
    }
}
set core_flops [lsort -integer -decreasing -index 1 $core_flops]
set chains {}
set strips 7
for {set strip 0} {$strip < $strips} {incr strip} {
    set count [llength $core_flops]
    set members [lrange $core_flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    lappend chains [order_strip [lmap member $members {lindex $member 0}]]
}
lappend chains [order_strip $fabric_flops]

# A chain must not end on the first stage of a synchronizer: move the nearest other flop to the end.
set report [open $::env(RESULTS_DIR)/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "stitch: chain $index is empty"
    }
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "stitch: chain $index holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # the tie cell that held scan_out low gives way to a buffer after the last flop
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "stitch: scan_out\[$index\] is driven by [$driver getName]"
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [add_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$index" {*}[centre [lindex $chain end]]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    puts $report "chain $index: [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
    puts "stitch: chain $index holds [llength $chain] flops"
    incr index
}
close $report

# scan_en tree: a leaf buffer for each 12 um tile, a branch buffer for each column of tiles, and a
# root buffer at the port
set tile [expr {12 * $dbu}]
set enable_net [port_net scan_en]

# Timing-driven placement may already have buffered the net, with buffers or pairs of inverters.
# These are taken out, so that the tree below follows the flops' final places.
set sinks [dict create]
set pending [list $enable_net 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
            odb::dbInst_destroy $inst
            continue
        }
        if {$inverted} {
            error "stitch: [$inst getName] ($master) reads scan_en inverted"
        }
        lassign [centre $inst] x y
        dict lappend sinks [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
    }
    if {$net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
set branches [dict create]
dict for {key iterms} $sinks {
    lassign $key column row
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $iterms]
    set leaf [add_cell BUFx4_ASAP7_75t_L "scan_en_leaf_buffer_${column}_$row" [expr {$x / $count}] [expr {$y / $count}]]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${column}_$row"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    [$leaf findITerm Y] connect $leaf_net
    dict lappend branches $column $leaf
}
set port_box [[$block findBTerm scan_en] getBBox]
set root [add_cell BUFx12f_ASAP7_75t_L scan_en_root_buffer [expr {[$port_box xMin] - 6 * $dbu}] [$port_box yMin]]
[$root findITerm A] connect $enable_net
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
dict for {column leaves} $branches {
    set y 0
    foreach leaf $leaves {
        incr y [lindex [centre $leaf] 1]
    }
    set branch [add_cell BUFx6f_ASAP7_75t_L "scan_en_branch_buffer_$column" \
        [expr {($column + 0.5) * $tile}] [expr {$y / [llength $leaves]}]]
    [$branch findITerm A] connect $root_net
    set branch_net [odb::dbNet_create $block "scan_en_branch_$column"]
    [$branch findITerm Y] connect $branch_net
    foreach leaf $leaves {
        [$leaf findITerm A] connect $branch_net
    }
}
puts "stitch: scan_en reaches [llength [concat {*}[dict values $sinks]]] pins through [dict size $sinks] leaf buffers"

# scan_mode steers the reset bypasses only, but still gets its own buffer at the port
set mode_net [port_net scan_mode]
set port_box [[$block findBTerm scan_mode] getBBox]
set mode_buffer [add_cell BUFx2_ASAP7_75t_L scan_mode_buffer [expr {[$port_box xMin] - 6 * $dbu}] [$port_box yMin]]
set mode_loads [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$mode_net getITerms] {
    $iterm disconnect
    $iterm connect $mode_loads
}
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm Y] connect $mode_loads

global_connect

source $::env(FLOW_DIR)/trace_chains.tcl
