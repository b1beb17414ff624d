set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc strap_boxes {layer_name} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# A track counts as taken where a strap, with the spacing that its width needs, covers the track's
# signal wire. Only tracks over the core are counted.
set report [open $::env(RESULTS_DIR)/grid_share.rpt w]
set over_limit {}
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set signal_half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
        set across {1 3}
    } else {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
        set across {2 4}
    }
    set spans {}
    foreach box [strap_boxes $layer_name] {
        set from [lindex $box [lindex $across 0]]
        set to [lindex $box [lindex $across 1]]
        set width [expr {$to - $from}]
        set keep [expr {[$layer getSpacing $width] + $signal_half}]
        lappend spans [list [expr {$from - $keep}] [expr {$to + $keep}]]
    }
    set spans [lsort -integer -index 0 $spans]
    set total 0
    set taken 0
    set next 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        while {$next < [llength $spans] && [lindex $spans $next 1] <= $track} {
            incr next
        }
        foreach span [lrange $spans $next [expr {$next + 2}]] {
            if {[lindex $span 0] < $track && $track < [lindex $span 1]} {
                incr taken
                break
            }
        }
    }
    if {$total == 0} {
        error "no $layer_name tracks over the core"
    }
    set share [expr {100.0 * $taken / $total}]
    puts $report [format "%s %d of %d tracks %.1f%%" $layer_name $taken $total $share]
    puts [format "grid: %s takes %d of %d tracks (%.1f%%)" $layer_name $taken $total $share]
    if {$layer_name in {M6 M7} && $share > 25.0} {
        lappend over_limit $layer_name
    }
}
close $report
if {[llength $over_limit]} {
    error "grid: supply straps take over 25% of the tracks on [join $over_limit {, }]"
}
