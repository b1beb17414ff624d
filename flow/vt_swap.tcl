namespace eval vt_swap {}

# the SLVT twin of an LVT standard cell, or "" where the kit has none
proc vt_swap::twin {master} {
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# why a cell may not be swapped, apart from hold, or "" if it may
proc vt_swap::exclusion {inst timer_inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    # Hold repair also turns port buffers into delay cells, so a delay cell is left alone by its master
    # whatever its name.
    if {[string match hold* $name] || [string match HB*_ASAP7_75t_* $master]} {
        return "hold cell"
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} $master]} {
        return physical
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        return SLVT
    }
    if {[$inst isDoNotTouch]} {
        return dont_touch
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [sta::Instance_find_pin $timer_inst [[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            return clock
        }
    }
    if {[vt_swap::twin $master] eq ""} {
        return "no twin"
    }
    return ""
}

# 1 if a hold path at one of the scenes, through or to the pin, has less slack than the limit
# The slack over every scene bounds the slack of these scenes from below, so most pins need no search.
proc vt_swap::hold_below {pin scenes limit {to 0}} {
    if {[sta::time_sta_ui [sta::Pin_slack $pin min]] >= $limit} {
        return 0
    }
    set kind [expr {$to ? "-to" : "-through"}]
    set ends [find_timing_paths -path_delay min -scenes $scenes $kind $pin -slack_max $limit \
                  -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] > 0}]
}

proc vt_swap::worst {scenes kind} {
    set worst 1e30
    foreach scene $scenes {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]])}]
    }
    return $worst
}

# The swap runs after setup repair and before hold repair. A setup repair after it resizes some swapped
# cells onto LVT, since SLVT is dont_use, unless that repair is given -skip_vt_swap.
proc vt_swap_critical {args} {
    set settings [dict create -stage "" -reports "" -aim 60 -hold_aim 80 -hold_critical 15 -hold_guard 25 \
                      -max_share 15 -setup_scene func_slow -hold_scenes {func_fast shift_fast}]
    foreach {option value} $args {
        if {![dict exists $settings $option]} {
            error "vt_swap_critical: unknown option $option"
        }
        dict set settings $option $value
    }
    dict with settings {}
    if {${-stage} eq "" || ${-reports} eq ""} {
        error "vt_swap_critical: -stage and -reports are required"
    }
    foreach scene [concat ${-setup_scene} ${-hold_scenes}] {
        if {[sta::find_scene $scene] eq "NULL"} {
            error "vt_swap_critical: no scene $scene"
        }
    }
    if {![llength [get_lib_cells -quiet */*_ASAP7_75t_SL]]} {
        error "vt_swap_critical: no SLVT library is loaded"
    }
    set start [clock milliseconds]
    set block [ord::get_db_block]

    # standard cells and their SLVT share, taps, fill, decaps and macros left out
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set limit [expr {int(floor($cells * ${-max_share} / 100.0))}]
    puts [format "vt swap %s: %d standard cells, %d SLVT, at most %d at %g%%" ${-stage} $cells $slvt $limit ${-max_share}]

    set exclusions [dict create]
    set guarded [dict create]
    set swapped [dict create]
    set full 0
    set round 0
    while {!$full} {
        incr round
        set round_start [clock milliseconds]

        # endpoints under their aim, worst first
        set ends [find_timing_paths -path_delay max -scenes ${-setup_scene} -slack_max [expr {max(${-aim}, ${-hold_aim})}] \
                      -group_path_count 1000000 -endpoint_path_count 1]
        set under {}
        set held 0
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            set pin [$path_end pin]
            set aim [expr {[vt_swap::hold_below $pin ${-hold_scenes} ${-hold_critical} 1] ? ${-hold_aim} : ${-aim}}]
            if {$slack < $aim} {
                lappend under [list $slack $aim $path_end]
                incr held [expr {$aim == ${-hold_aim}}]
            }
        }
        set under [lsort -real -index 0 $under]

        # the slowest free cell on the worst path of each endpoint
        set picked [dict create]
        set stranded {}
        foreach entry $under {
            lassign $entry slack aim path_end
            set endpoint [get_full_name [$path_end pin]]
            set points [$path_end points]
            set first [[lindex $points 0] pin]
            if {[sta::Pin_is_top_level_port $first]} {
                set origin port
            } elseif {[[[sta::sta_to_db_inst [sta::Pin_instance $first]] getMaster] isBlock]} {
                set origin macro
            } else {
                set origin register
            }
            lappend origin [get_full_name $first]
            set arcs {}
            set previous ""
            foreach point $points {
                set pin [$point pin]
                if {$previous ne "" && ![sta::Pin_is_top_level_port $pin] && ![sta::Pin_is_top_level_port [$previous pin]]
                    && [sta::Pin_instance $pin] eq [sta::Pin_instance [$previous pin]]} {
                    lappend arcs [list [sta::time_sta_ui [expr {[$point arrival] - [$previous arrival]}]] \
                                      [sta::Pin_instance $pin]]
                }
                set previous $point
            }
            set choice ""
            set reasons [dict create]
            foreach arc [lsort -real -decreasing -index 0 $arcs] {
                lassign $arc delay timer_inst
                set inst [sta::sta_to_db_inst $timer_inst]
                set name [$inst getName]
                if {[dict exists $picked $name]} {
                    set choice $name
                    break
                }
                if {![dict exists $exclusions $name]} {
                    dict set exclusions $name [vt_swap::exclusion $inst $timer_inst]
                }
                set reason [dict get $exclusions $name]
                if {$reason eq ""} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set pin [sta::Instance_find_pin $timer_inst [[$iterm getMTerm] getName]]
                            if {[vt_swap::hold_below $pin ${-hold_scenes} ${-hold_guard}]} {
                                set reason "hold guard"
                                dict set guarded $name 1
                                break
                            }
                        }
                    }
                }
                if {$reason ne ""} {
                    dict incr reasons $reason
                    continue
                }
                if {$slvt + [dict size $picked] + 1 > $limit} {
                    set full 1
                    break
                }
                set choice $name
                dict set picked $name [list $inst [format %.1f $delay] $endpoint [format %.1f $slack]]
                break
            }
            if {$full} {
                break
            }
            if {$choice eq ""} {
                set text [join [lmap {reason count} $reasons {format "%d %s" $count $reason}] {, }]
                lappend stranded [list $endpoint [format %.1f $slack] $aim $origin [llength $arcs] \
                                      [expr {$text eq "" ? "no cell" : $text}]]
            }
        }

        # swap and time again
        dict for {name entry} $picked {
            lassign $entry inst delay endpoint slack
            set old [[$inst getMaster] getName]
            set new [vt_swap::twin $old]
            $inst swapMaster [[ord::get_db] findMaster $new]
            dict set swapped $name [list $round $old $new $delay $endpoint $slack]
            dict set exclusions $name SLVT
        }
        incr slvt [dict size $picked]
        puts [format "vt swap %s round %d: %d endpoints under aim (%d at the hold aim), %d without a candidate,\
                      %d cells swapped, %s setup %.1f ps, hold %.1f ps at %s, %.1f s" \
                  ${-stage} $round [llength $under] $held [llength $stranded] [dict size $picked] ${-setup_scene} \
                  [vt_swap::worst ${-setup_scene} max] [vt_swap::worst ${-hold_scenes} min] [join ${-hold_scenes} /] \
                  [expr {([clock milliseconds] - $round_start) / 1000.0}]]
        if {![dict size $picked]} {
            break
        }
    }
    if {$full} {
        puts "vt swap ${-stage}: stopped at the SLVT share of ${-max_share}%"
    }

    # report
    set share [expr {100.0 * $slvt / $cells}]
    file mkdir ${-reports}
    set report [file join ${-reports} ${-stage}_vt_swap.rpt]
    set handle [open $report w]
    puts $handle [format "stage %s, aim %g ps, hold aim %g ps below %g ps of hold, hold guard %g ps, share limit %g%%" \
                      ${-stage} ${-aim} ${-hold_aim} ${-hold_critical} ${-hold_guard} ${-max_share}]
    puts $handle [format "swapped %d cells in %d rounds, %d of %d standard cells SLVT (%.2f%%), %d cells passed over\
                          under the hold guard" [dict size $swapped] $round $slvt $cells $share [dict size $guarded]]
    puts $handle [format "%s setup %.1f ps, hold %.1f ps at %s" ${-setup_scene} [vt_swap::worst ${-setup_scene} max] \
                      [vt_swap::worst ${-hold_scenes} min] [join ${-hold_scenes} /]]
    puts $handle ""
    puts $handle "swapped: round instance old_master new_master delay_ps endpoint endpoint_slack_ps"
    dict for {name entry} $swapped {
        lassign $entry swap_round old new delay endpoint slack
        puts $handle "swap $swap_round $name $old $new $delay $endpoint $slack"
    }
    puts $handle ""
    puts $handle "left under aim without a candidate: endpoint slack_ps aim_ps start_kind startpoint cells reasons"
    foreach entry $stranded {
        lassign $entry endpoint slack aim origin count reasons
        puts $handle "left $endpoint $slack $aim [join $origin] $count $reasons"
    }
    close $handle

    puts [format "vt swap %s: %d cells swapped, %d of %d standard cells SLVT (%.2f%%), %d cells passed over under\
                  the hold guard, %d endpoints left under aim without a candidate, %.1f s, see %s" \
              ${-stage} [dict size $swapped] $slvt $cells $share [dict size $guarded] [llength $stranded] \
              [expr {([clock milliseconds] - $start) / 1000.0}] $report]
    return [dict create swapped [dict size $swapped] slvt $slvt cells $cells stranded [llength $stranded]]
}
