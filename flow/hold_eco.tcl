source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/filled.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# The sign-off command extracts about 12% less capacitance than this flow (90.7 against 102.8 pF on
# the release 1.2 layout), so fast paths read up to 7 ps more hold here. The last hold misses are
# therefore mended on the sign-off command's own parasitics of the filled layout.
read_spef $::env(SIGNOFF_SPEF)

proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

# Hold keeps 8 ps here, 7 ps for the block and 1 ps for the gap between this timer and sign-off's on
# the same parasitics. A delay cell costs setup at SS about 2.5 times what it gives at FF. The setup
# guard, 55 ps, is the release's margin of 50 ps and 5 ps, as in the eco stage, at either grade.
set hold_target 8
set setup_margin 55
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set short {}
foreach path_end [find_timing_paths -path_delay min -scenes {func_fast shift_fast} -slack_max $hold_target \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [pin_slack $pin min]
    if {[get_ports -quiet $name] ne ""} {
        puts [format "hold_eco: output %s keeps %.1f ps of hold, no cell is put before a port" $name $slack]
    } elseif {[pin_slack $pin max] < $setup_margin + 2.5 * ($hold_target - $slack)} {
        puts [format "hold_eco: %s keeps %.1f ps of hold, its setup pays for no delay cell" $name $slack]
    } else {
        dict set short $name $slack
    }
}
puts "hold_eco: [dict size $short] endpoints under $hold_target ps on the sign-off parasitics"

if {[dict size $short]} {
    # fill and decap make way, and come back once the new cells are routed
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    dict for {name slack} $short {
        set pin [get_pins $name]
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
            -buffer_name hold_signoff -net_name hold_signoff_net]
        foreach candidate $delay_cells {
            replace_cell [get_full_name $cell] $candidate
            if {[pin_slack $pin min] >= $hold_target} {
                break
            }
        }
        puts [format "hold_eco: %s at %.1f ps of hold gets a %s" $name $slack $candidate]
    }
    detailed_placement

    # new cells and the nets that reach them lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[dict exists $before [$inst getName]]} {
            continue
        }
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
    puts "hold_eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    file delete $reports/hold_eco_drc.rpt
    detailed_route -output_drc $reports/hold_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas -report_file $reports/hold_eco_antennas.rpt]
    set handle [open $reports/hold_eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$markers || $antennas} {
        error "hold_eco: $markers router markers and $antennas antenna violations, see $reports/hold_eco_drc.rpt"
    }
    source $::env(FLOW_DIR)/decap.tcl
}
check_placement -verbose
source $::env(FLOW_DIR)/trace_chains.tcl

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L} $::env(RESULTS_DIR)/final.v

# timing on extracted wires; the kit has one set of rules for both corners
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set stage final
source $::env(FLOW_DIR)/backend_timing.tcl
