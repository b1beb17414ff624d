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

# Hold keeps 7 ps on the extracted routes, the block's own margin for the few ps that a parent's flat
# timing reads worse than the block alone.
set hold_margin 7
set hold [worst_slack min]
set setup [worst_slack max]
puts [format "eco: routed design, setup %.1f ps, hold %.1f ps" $setup $hold]

if {$hold < $hold_margin || $setup < 0} {
    # the routed cells stay where they are
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -setup_margin 55
    repair_timing -setup
    detailed_placement

    # new cells and the nets that reach them lose their wires and are routed again
    set added 0
    set touched {}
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
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $added cells added, [dict size $touched] nets routed again"
    global_route -end_incremental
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
} else {
    puts "eco: nothing to mend"
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
set stage eco
source $::env(FLOW_DIR)/backend_timing.tcl
set hold [worst_slack min]
set setup [worst_slack max]
if {$hold < 0 || $setup < 0} {
    error [format "eco: setup %.1f ps and hold %.1f ps after the eco" $setup $hold]
}
