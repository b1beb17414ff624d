# Each chain keeps its flops, and its flops are put in an order that follows the built clock tree: the
# flops of one leaf net go together, and within a run of neighbouring leaves the later leaf shifts into
# the earlier one. A shift path inside a leaf shares its whole clock path, and one from a later leaf
# to an earlier one gains what the capture leaf is early, so neither needs hold padding.
set block [ord::get_db_block]
set leaf_window 6

# the net at the first flop's scan input and the chain's flops in shift order, through the port's
# input buffer and any buffers that repair put on the chain's nets
proc chain_flops {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head ""
    set flops {}
    while {$net ne ""} {
        set pending [list $net]
        set net ""
        while {[llength $pending]} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    if {$head eq ""} {
                        set head $current
                    }
                    lappend flops $inst
                    set net [[$inst findITerm QN] getNet]
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return [list $head $flops]
}

# buffers left with nothing to drive once the chains are joined again
proc remove_idle_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

proc leaf_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins [[$iterm getInst] getName]/CLK]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / max(1, $count)}]
}

set report [open $::env(RESULTS_DIR)/reports/scan_chains.rpt w]
for {set index 0} {$index < 8} {incr index} {
    lassign [chain_flops $block $index] head flops
    set old_count [llength $flops]

    # leaf groups in the order the chain first meets them
    set groups [dict create]
    set position 0
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend groups [$leaf getName] [list $flop $position]
        incr position
    }
    set ordered_groups {}
    set window {}
    set first_window 1
    dict for {leaf members} $groups {
        lappend window [list $leaf [leaf_arrival [$block findNet $leaf]]]
        if {[llength $window] == $leaf_window} {
            set window [lsort -real -decreasing -index 1 $window]
            # the chain starts on the earliest leaf of its first window, since scan_in comes at the mean arrival
            if {$first_window} {
                set window [concat [lrange $window end end] [lrange $window 0 end-1]]
                set first_window 0
            }
            lappend ordered_groups {*}$window
            set window {}
        }
    }
    lappend ordered_groups {*}[lsort -real -decreasing -index 1 $window]

    set chain {}
    foreach group $ordered_groups {
        foreach member [dict get $groups [lindex $group 0]] {
            lappend chain [lindex $member 0]
        }
    }

    # a chain must not end on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} {
        incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    if {[llength $chain] != $old_count} {
        error "restitch: chain $index has [llength $chain] flops, had $old_count"
    }

    # scan_out buffer of the old last flop moves to the new one
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if {$out_buffer eq "NULL"} {
        error "restitch: no scan_out_buffer_$index"
    }
    set previous $head
    foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous
    lassign [centre [lindex $chain end]] x y
    $out_buffer setLocation $x $y

    puts $report "chain $index: [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
    puts "restitch: chain $index, [llength $chain] flops in [llength $ordered_groups] leaf groups"
}
close $report
puts "restitch: [remove_idle_buffers $block] buffers removed that drove only old scan connections"
