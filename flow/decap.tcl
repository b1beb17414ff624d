set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# decap cells, largest first, with their capacitance in fF
# The library gives none, so each is estimated from its gate area: three fins a device, two devices a
# unit of drive, 0.049 fF a fin.
set decaps {DECAPx10 2.92 DECAPx6 1.75 DECAPx4 1.17 DECAPx2 0.58 DECAPx1 0.29}

# Decap goes first beside the clock tree's leaf buffers, then among the registers of the busiest units
# (power per cell area in the workload), then everywhere else, until it reaches the charge that a 5%
# droop in one cycle would need or the gaps run out.
set target_ff 2340000
set leaf_reach [expr {10 * $dbu}]
set busy_units {u_rd_queue u_ctrl u_wr_queue u_fill}

# leaf buffers: clock buffers that drive register or macro clock pins
set bin [expr {10 * $dbu}]
array set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$output getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($pin eq "CLK" || [string match *clk $pin])} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend leaves([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
            break
        }
    }
}
proc near_leaf {x y} {
    set column [expr {$x / $::bin}]
    set row [expr {$y / $::bin}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            if {![info exists ::leaves([expr {$column + $i}],[expr {$row + $j}])]} {
                continue
            }
            foreach leaf $::leaves([expr {$column + $i}],[expr {$row + $j}]) {
                if {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y) <= $::leaf_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# the unit that holds most registers of each 10 um bin
array set unit_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || ![regexp {^(?:u_core\.)?(u_[a-z_]+)} $name -> unit]} {
        continue
    }
    set box [$inst getBBox]
    dict incr unit_count([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $unit
}
array set busy {}
foreach key [array names unit_count] {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $unit_count($key)] 0]
    set busy($key) [expr {$best in $busy_units}]
}

# gaps of each row between placed cells
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cursor [$box xMin]
    set cells {}
    if {[dict exists $row_cells $y]} {
        set cells [lsort -integer -index 0 [dict get $row_cells $y]]
    }
    foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell left right
        if {$right <= [$box xMin] || $left > [$box xMax]} {
            continue
        }
        if {$left > $cursor} {
            set centre_x [expr {($cursor + $left) / 2}]
            if {[near_leaf $centre_x $y]} {
                set class 0
            } elseif {[info exists busy([expr {$centre_x / $bin}],[expr {$y / $bin}])] && $busy([expr {$centre_x / $bin}],[expr {$y / $bin}])} {
                set class 1
            } else {
                set class 2
            }
            lappend gaps [list $class $y $cursor $left [$row getOrient]]
        }
        set cursor [expr {max($cursor, $right)}]
    }
}

# decap by class, each gap from its west end, largest cells first
set placed_ff 0.0
set count 0
array set class_ff {0 0.0 1 0.0 2 0.0}
array set class_count {0 0 1 0 2 0}
foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap class y left right orient
    foreach {cell capacitance} $decaps {
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        set width [$master getWidth]
        while {$left + $width <= $right && $placed_ff < $target_ff} {
            set inst [odb::dbInst_create $block $master DECAP_$count]
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            set left [expr {$left + $width}]
            set placed_ff [expr {$placed_ff + $capacitance}]
            set class_ff($class) [expr {$class_ff($class) + $capacitance}]
            incr class_count($class)
            incr count
        }
    }
}
set report [open $::env(RESULTS_DIR)/reports/decap.rpt w]
foreach class {0 1 2} label {"beside leaf buffers" "busiest units" "elsewhere"} {
    puts $report [format "decap %s: %d cells, %.1f pF" $label $class_count($class) [expr {$class_ff($class) / 1000}]]
}
puts $report [format "decap: %d cells, %.1f pF of %.1f pF aimed for" $count [expr {$placed_ff / 1000}] [expr {$target_ff / 1000.0}]]
close $report
puts [format "fill: %d decap cells, %.1f pF" $count [expr {$placed_ff / 1000}]]

# fill cells in the gaps that are left, of the threshold implant of their neighbours: the filler
# placer takes SLVT fillers beside the swapped cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
