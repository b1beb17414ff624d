source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# mix of one group, two rows of equal width
# Inputs are tied low, outputs stay open. A flop's clock, data and scan pins are all tied, so it loads
# no clock net and no chain.
set spare_rows {
    {flop SDFHx1 tie TIELOx1 flop SDFHx1 inv INVx1 inv INVx1}
    {nand2 NAND2xp5 nand2 NAND2xp5 nor2 NOR2xp33 nor2 NOR2xp33 aoi22 AOI22xp5 oai22 OAI22xp5
     ao22 AO22x1 xor2 XOR2xp5 buf2 BUFx2 buf4 BUFx4f tie TIELOx1}
}

# group sites
# A lattice of 30 um in x over the bands north and south of the macros, and three levels in the
# macro rows on each channel's centre line, the spine and the east strip, each moved to the nearest
# free place. Every free site then lies within 29.4 um of a group, counted in x plus y.
set macro_bottom [expr {$core_top - $north_band - 2 * $ram_height - $macro_gap}]
set macro_top [expr {$core_top - $north_band}]
set targets {}
foreach y [list [expr {$core_top - $north_band / 2}] [expr {$core_bottom + 0.75 * ($macro_bottom - $core_bottom)}] \
               [expr {$core_bottom + 0.25 * ($macro_bottom - $core_bottom)}]] {
    for {set i 0} {$i < 9} {incr i} {
        lappend targets [list [expr {$core_left + 10 + 30 * $i}] $y]
    }
}
set columns {}
foreach left $slice_left {
    lappend columns [expr {$left + ($slice_pitch - $back_gap) / 2}]
}
lappend columns [expr {$spine_left + $spine_width / 3}] [expr {$spine_left + 2 * $spine_width / 3}] \
    [expr {([lindex $slice_left 3] + $slice_pitch + $core_right) / 2}]
foreach fraction {0.8333 0.5 0.1667} {
    foreach x $columns {
        lappend targets [list $x [expr {$macro_bottom + $fraction * ($macro_top - $macro_bottom)}]]
    }
}

# keep-outs: the macros' blockages, the taps, and each group as it is placed
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc overlaps {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# rows by height, each a list of its segments
set site_width 0
array set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_bottoms [lsort -integer [array names segments]]
proc segment_at {y x0 x1} {
    if {![info exists ::segments($y)]} {
        return {}
    }
    foreach segment $::segments($y) {
        lassign $segment left right orient
        if {$x0 >= $left && $x1 <= $right} {
            return $segment
        }
    }
    return {}
}

set widths {}
foreach cells $spare_rows {
    set width 0
    foreach {kind cell} $cells {
        incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
    }
    lappend widths $width
}
set group_width [tcl::mathfunc::max {*}$widths]

# each target to the nearest pair of rows and site run that both rows hold free
set sites {}
foreach target $targets {
    lassign $target tx ty
    set cx [expr {round($tx * $dbu)}]
    set cy [expr {round($ty * $dbu)}]
    set best {}
    foreach bottom $row_bottoms {
        if {![info exists segments([expr {$bottom + $row_height}])]} {
            continue
        }
        set dy [expr {abs($bottom + $row_height - $cy)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        for {set step 0} {$step < 4000} {incr step} {
            set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
            set x0 [expr {(($cx - $group_width / 2) / $site_width) * $site_width + $shift}]
            set x1 [expr {$x0 + $group_width}]
            if {[segment_at $bottom $x0 $x1] eq {} || [segment_at [expr {$bottom + $row_height}] $x0 $x1] eq {}} {
                continue
            }
            if {[overlaps $x0 $bottom $x1 [expr {$bottom + 2 * $row_height}]]} {
                continue
            }
            set cost [expr {$dy + abs($shift)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x0 $bottom]
            }
            break
        }
    }
    if {$best eq {}} {
        error "spares: no free place near ([format %.1f $tx], [format %.1f $ty]) um"
    }
    lassign $best cost x0 bottom
    lappend blocked [list $x0 $bottom [expr {$x0 + $group_width}] [expr {$bottom + 2 * $row_height}]]
    lappend sites [list $x0 $bottom]
}

# groups numbered north to south, west to east
set sites [lsort -command {apply {{a b} {
    if {[lindex $a 1] != [lindex $b 1]} {
        return [expr {[lindex $a 1] > [lindex $b 1] ? -1 : 1}]
    }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $sites]

set group 0
set report [open $::env(RESULTS_DIR)/reports/spare_groups.rpt w]
foreach site $sites {
    lassign $site x0 bottom
    set prefix [format spare_g%02d $group]
    set counts [dict create]
    foreach cells $spare_rows y [list $bottom [expr {$bottom + $row_height}]] {
        set orient [lindex [segment_at $y $x0 [expr {$x0 + $group_width}]] 2]
        set x $x0
        set placed {}
        set tie {}
        foreach {kind cell} $cells {
            dict incr counts $kind
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] \
                          ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$kind eq "tie"} {
                set tie $inst
            } else {
                lappend placed $inst
            }
            incr x [[$inst getMaster] getWidth]
        }
        set net [odb::dbNet_create $block [string map {_tie_ _low_} [$tie getName]]]
        [$tie findITerm L] connect $net
        foreach inst $placed {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        $net setDoNotTouch 1
        foreach inst [concat $placed [list $tie]] {
            if {![string match *_flop_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    puts $report [format "%s %.3f %.3f %.3f %.3f" $prefix [expr {$x0 / double($dbu)}] [expr {$bottom / double($dbu)}] \
                      [expr {($x0 + $group_width) / double($dbu)}] [expr {($bottom + 2 * $row_height) / double($dbu)}]]
    incr group
}
close $report
global_connect
puts "spares: $group groups of [expr {([llength [lindex $spare_rows 0]] + [llength [lindex $spare_rows 1]]) / 2}] cells placed and fixed"
