set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

# slack by mode and corner
foreach scene $scenes {
    set handle [sta::find_scene $scene]
    puts $summary [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $handle min]]]
}

# clock arrivals at registers and macros
# Late arrivals are those of the slow corner and early ones those of the fast corner, each with its
# derate, as both corners are loaded together.
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && ![string match spare_* [$inst getName]]} {
        lappend clock_pins [$inst getName]/CLK
    } elseif {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
            if {[string match *clk [$mterm getName]]} {
                lappend clock_pins [$inst getName]/[$mterm getName]
            }
        }
    }
}
array unset late
array unset early
foreach name $clock_pins {
    set pin [get_pins $name]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    lappend late($clock) [get_property $pin arrival_max_rise]
    lappend early($clock) [get_property $pin arrival_min_rise]
}
foreach clock [lsort [array names late]] {
    foreach {corner values} [list slow $late($clock) fast $early($clock)] {
        set sorted [lsort -real $values]
        set total 0.0
        foreach value $sorted {
            set total [expr {$total + $value}]
        }
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        puts $summary [format "%s %s %s: %d clock pins, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $stage $clock $corner [llength $sorted] $low $high [expr {$total / [llength $sorted]}] [expr {$high - $low}]]
    }
}

# cells by threshold voltage
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
puts $summary [format "%s: %d cells, %d of them SLVT (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

set handle [open $reports/${stage}_summary.rpt]
puts -nonewline [read $handle]
close $handle

report_clock_skew > $reports/${stage}_skew.rpt
report_clock_skew -hold >> $reports/${stage}_skew.rpt
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {fanout cap slew} > $reports/${stage}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -fields {fanout cap slew} > $reports/${stage}_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
