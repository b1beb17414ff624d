source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $::env(RESULTS_DIR)/route.spef
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

proc worst_slack {kind} {
    set worst 1e9
    foreach scene $::scenes {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Hold keeps 7 ps at sign-off, the block's own margin for the few ps that a parent's flat timing reads
# worse than the block alone. The sign-off timer read hold 0.9 ps under this stage's extraction on the
# layout with spare cells and decap (6.9 against 7.8 ps), so the trim and the endpoint pass aim at 8 ps,
# and the repair runs only below 7. The setup guard is the release's margin of 50 ps at SS and 5 ps for
# the routes that change around the edits; it follows that margin, not the period, so it stays 55 ps
# at 1.0 GHz, where the tree and route stages leave endpoints from about 60 ps.
set hold_margin 8
set repair_margin 7
set setup_margin 55
set hold [worst_slack min]
set setup [worst_slack max]
puts [format "eco: routed design, setup %.1f ps, hold %.1f ps" $setup $hold]

# hold cells by master
proc hold_masters {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    set total 0
    set text {}
    foreach master [lsort [dict keys $counts]] {
        incr total [dict get $counts $master]
        lappend text "$master [dict get $counts $master]"
    }
    return "$total ([join $text {, }])"
}
puts "eco: hold cells before the trim, [hold_masters]"

# the routed cells stay where they are, and only new and resized cells move
proc lock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $names
}

# new cells, and the nets that were changed or reach a new cell, are routed again
proc route_changes {before changed} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] 1
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $added cells added, $rerouted nets routed again"
    global_route -end_incremental
    if {!$rerouted} {
        return
    }
    set reports $::env(RESULTS_DIR)/reports
    file delete $reports/eco_drc.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    set handle [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco: $markers markers left by the router, $antennas antenna violations"
    if {$markers || $antennas} {
        error "eco: $markers router markers and $antennas antenna violations, see $reports/eco_drc.rpt"
    }
}

set before [lock_cells]
global_route -start_incremental

# hold cell trim
# The repairs before routing padded on estimates, and many padded paths end far above the margin on
# the extracted routes. Each hold cell is taken out, or else swapped for a smaller delay cell or buffer,
# where every pin of its two nets then keeps the hold margin and 3 ps more, or no less than before,
# and the setup margin, or no less than before, and no slew or capacitance limit is broken. Each
# change is timed at once and taken back if it fails. The 3 ps cover routes that change around the
# edits.
set hold_guard 3

proc timer_pin {object} {
    if {[string match *dbBTerm* $object]} {
        set name [$object getName]
    } else {
        set name [[$object getInst] getName]/[[$object getMTerm] getName]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "eco: the timer has no pin $name"
    }
    return $pin
}

proc net_sinks {net inst} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
            lappend pins [timer_pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pins [timer_pin $bterm]
        }
    }
    return $pins
}

# an unconstrained pin reads as a slack of 1e30
proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

proc pin_slacks {pins} {
    return [lmap pin $pins {list [pin_slack $pin min] [pin_slack $pin max]}]
}

# worst slack to the slew and capacitance limits over the whole design
proc limit_slacks {} {
    return [list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
}

proc keeps_margins {slacks before limits} {
    foreach new [limit_slacks] old $limits {
        if {$new < min(0.0, $old)} {
            return 0
        }
    }
    foreach new $slacks old $before {
        lassign $new hold setup
        lassign $old hold_old setup_old
        if {$hold < min($::hold_margin + $::hold_guard, $hold_old) - 0.01
            || $setup < min($::setup_margin, $setup_old) - 0.01} {
            return 0
        }
    }
    return 1
}

# A cell between two ports is left alone. Otherwise the net with a port, or else the input net, takes
# the other's pins, so that port nets keep their names.
proc try_removal {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        set keep $output
        set drop $input
    } else {
        set keep $input
        set drop $output
    }
    if {[llength [$drop getBTerms]]} {
        return ""
    }
    set pins [concat [net_sinks $input $inst] [net_sinks $output $inst]]
    set before [pin_slacks $pins]
    set limits [limit_slacks]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    set moved [$drop getITerms]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $keep
    }
    if {[keeps_margins [pin_slacks $pins] $before $limits]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $drop
        return [$keep getName]
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $drop
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return ""
}

proc try_downsize {inst smaller} {
    set master [[$inst getMaster] getName]
    set pins [concat [net_sinks [[$inst findITerm A] getNet] $inst] [net_sinks [[$inst findITerm Y] getNet] $inst]]
    set before [pin_slacks $pins]
    set limits [limit_slacks]
    foreach candidate $smaller {
        replace_cell [$inst getName] $candidate
        if {[keeps_margins [pin_slacks $pins] $before $limits]} {
            return $candidate
        }
    }
    replace_cell [$inst getName] $master
    return ""
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# delay cells and the buffer that hold repair uses, smallest first
set trim_masters [lsort -command {apply {{a b} {
    set order [expr {[master_area $a] < [master_area $b] ? -1 : [master_area $a] > [master_area $b]}]
    expr {$order ? $order : [string compare $a $b]}
}}} {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}]

# candidates: hold cells with one input and one output on signal nets, never clock or dont_touch
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match hold* $name] || $master ni $trim_masters || [$inst isDoNotTouch]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} {
        continue
    }
    lappend candidates [list [lsearch $trim_masters $master] $name]
}
set candidates [lmap pair [lsort -integer -index 0 [lsort -dictionary -index 1 $candidates]] {lindex $pair 1}]

# nets next to the candidates without wire resistance
# Every net that the trim changes is routed again, and its new route can differ much from the old one.
# A net that kept 10 ps of wire delay had 5 ps once routed again, and a pin moved onto a net is joined
# to its extracted wires by an estimate, which read 23 ps where the new route gave 15. Both passed
# changes that then failed hold. The nets next to the candidates are therefore timed on a copy of
# their extracted wires with all the capacitance at the driver and no resistance, and the estimates
# that join moved pins have neither, so that hold reads no later than on any new route.
set trim_nets {}
foreach name $candidates {
    set inst [$block findInst $name]
    foreach terminal {A Y} {
        set net_name [[[$inst findITerm $terminal] getNet] getName]
        dict set trim_nets [string map {\\ {}} $net_name] $net_name
    }
}
set source [open $::env(RESULTS_DIR)/route.spef]
set target [open $::env(RESULTS_DIR)/eco_trim.spef w]
set spef_names {}
set spef_header {}
set originals {}
set copied 0
set in_header 1
set wanted 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> index total]} {
        if {$in_header} {
            puts $target [join $spef_header \n]
            set in_header 0
        }
        set name [expr {[dict exists $spef_names $index] ? [dict get $spef_names $index] : [string map {\\ {}} $index]}]
        set wanted [dict exists $trim_nets $name]
        if {$wanted} {
            set net_name [dict get $trim_nets $name]
            dict set originals $net_name [list $line]
            set connections {}
            set driver ""
        }
        continue
    }
    if {$in_header} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set spef_names $index [string map {\\ {}} $name]
        }
        lappend spef_header $line
        continue
    }
    if {!$wanted} {
        continue
    }
    dict lappend originals $net_name $line
    if {[regexp {^\*([IP]) (\S+) ([IOB])} $line -> kind node direction]} {
        lappend connections $line
        if {"$kind$direction" in {IO PI}} {
            set driver $node
        }
    } elseif {$line eq "*CAP" && $driver ne ""} {
        puts $target "[lindex [dict get $originals $net_name] 0]\n*CONN\n[join $connections \n]\n*CAP\n1 $driver $total\n*RES"
        set count 0
        foreach connection $connections {
            set node [lindex $connection 1]
            if {$node ne $driver} {
                puts $target "[incr count] $driver $node 0.001"
            }
        }
        puts $target "*END\n"
        incr copied
    }
}
close $source
close $target
if {$copied != [dict size $trim_nets]} {
    error "eco: route.spef gives $copied of the [dict size $trim_nets] nets next to hold cells with a driver"
}
read_spef $::env(RESULTS_DIR)/eco_trim.spef
set_wire_rc -signal -resistance 0 -capacitance 0
puts "eco: $copied nets next to hold cells timed without wire resistance"

# removal from the smallest cells up, so that a chain keeps its few largest cells
set trim_started [clock milliseconds]
set trimmed_nets {}
set removed {}
set kept {}
foreach name $candidates {
    set net [try_removal [$block findInst $name]]
    if {$net ne ""} {
        dict set trimmed_nets $net 1
        lappend removed $name
    } else {
        lappend kept $name
    }
}

set resized {}
foreach name $kept {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set smaller [lmap candidate $trim_masters {
        expr {[master_area $candidate] < [master_area $master] ? $candidate : [continue]}}]
    if {![llength $smaller]} {
        continue
    }
    set candidate [try_downsize $inst $smaller]
    if {$candidate ne ""} {
        dict incr resized "$master to $candidate"
        $inst setPlacementStatus PLACED
        foreach terminal {A Y} {
            dict set trimmed_nets [[[$inst findITerm $terminal] getNet] getName] 1
        }
    }
}
set resized_count 0
set resized_text {}
foreach change [lsort [dict keys $resized]] {
    incr resized_count [dict get $resized $change]
    lappend resized_text "$change [dict get $resized $change]"
}
puts [format "eco: trim took out %d of %d hold cells and made %d smaller (%s) in %.1f s" \
    [llength $removed] [llength $candidates] $resized_count [join $resized_text {, }] \
    [expr {([clock milliseconds] - $trim_started) / 1000.0}]]
puts "eco: hold cells after the trim, [hold_masters]"

# extracted wires back for the nets that kept their pins
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set target [open $::env(RESULTS_DIR)/eco_kept.spef w]
puts $target [join $spef_header \n]
dict for {net_name lines} $originals {
    if {![dict exists $trimmed_nets $net_name] && [$block findNet $net_name] ne "NULL"} {
        puts $target [join $lines \n]
    }
}
close $target
read_spef $::env(RESULTS_DIR)/eco_kept.spef
puts [format "eco: after the trim, setup %.1f ps, hold %.1f ps, the changed nets without wire resistance" \
    [worst_slack max] [worst_slack min]]

# repair where the routed design missed a margin
# The trim keeps every pin that it changes at the margins or no worse than before, so the repair runs
# only where the routed design itself missed one, as before the trim. On a layout that meets the
# margins it would also pad endpoints that meet the hold margin narrowly, some hundreds of cells here.
if {$hold < $repair_margin || $setup < 0} {
    repair_timing -hold -hold_margin $repair_margin -setup_margin $setup_margin
    repair_timing -setup
}
detailed_placement
puts "eco: hold cells after the repair, [hold_masters]"
route_changes $before $trimmed_nets
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef

# endpoints that the new routes left under the hold margin
# The router also moves nets next to the changed ones, and an input net that no change touched lost
# 4 ps of wire delay that way. Each endpoint under the margin gets the smallest delay cell that brings
# it over, where its setup at SS can pay about 2.5 times what the cell gives at FF.
set short {}
foreach path_end [find_timing_paths -path_delay min -scenes {func_fast shift_fast} -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set slack [pin_slack $pin min]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        puts [format "eco: output %s keeps %.1f ps of hold, no cell is put before a port" [get_full_name $pin] $slack]
    } elseif {[pin_slack $pin max] < $setup_margin + 2.5 * ($hold_margin + $hold_guard - $slack)} {
        puts [format "eco: %s keeps %.1f ps of hold, its setup pays for no delay cell" [get_full_name $pin] $slack]
    } else {
        dict set short [get_full_name $pin] $slack
    }
}
if {[dict size $short]} {
    set before [lock_cells]
    global_route -start_incremental
    set delay_cells [lsearch -all -inline $trim_masters HB*]
    dict for {name slack} $short {
        set pin [get_pins $name]
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
            -buffer_name hold_eco -net_name hold_eco_net]
        foreach candidate $delay_cells {
            replace_cell [get_full_name $cell] $candidate
            if {[pin_slack $pin min] >= $hold_margin + $hold_guard} {
                break
            }
        }
        puts [format "eco: %s at %.1f ps of hold gets a %s" $name $slack $candidate]
    }
    detailed_placement
    route_changes $before {}
    check_placement -verbose
    write_db $::env(RESULTS_DIR)/eco.odb
    write_def $::env(RESULTS_DIR)/eco.def
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_spef $::env(RESULTS_DIR)/eco.spef
}
puts "eco: hold cells at the end, [hold_masters]"

set stage eco
source $::env(FLOW_DIR)/backend_timing.tcl
set hold [worst_slack min]
set setup [worst_slack max]
if {$hold < 0 || $setup < 0} {
    error [format "eco: setup %.1f ps and hold %.1f ps after the eco" $setup $hold]
}
