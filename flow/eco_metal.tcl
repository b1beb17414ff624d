source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $::env(RESULTS_DIR)/final.spef

# The router writes no report through a link, so the output folder is resolved first.
set out [file normalize $::env(METAL_ECO_DIR)]
file mkdir $out
set block [ord::get_db_block]
set step_start [clock milliseconds]
set eco_start $step_start

proc step_done {name} {
    set now [clock milliseconds]
    puts [format "metal eco: %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}

proc report_slack {label} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach scene $::scenes {
        set handle [sta::find_scene $scene]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
        puts [format "metal eco: %s, %s: setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    return [list $worst_setup $worst_hold]
}

report_slack "routed design"
step_done "loading and timing the routed design"

# spare cells
# Groups hold spare_gNN_KIND_K cells whose inputs sit on the row's tie net. A spare is free while its
# output is open and every input is on a net that a tie cell drives.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ![is_tie_net $net]} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie" && [spare_is_free $inst]} {
        dict lappend spares $kind $inst
    }
}
foreach kind [lsort [dict keys $spares]] {
    puts "metal eco: [llength [dict get $spares $kind]] free spare cells of kind $kind"
}

# change description
# One statement a line; '#' starts a comment.
#   gate KIND PIN=NET ...   the nearest free spare of KIND (flop, inv, nand2, nor2, aoi22, oai22, ao22,
#                           xor2, buf2 or buf4) with these pins connected. Every input and the output
#                           are named, except that a flop takes only CLK, D and QN, and keeps SE and SI
#                           tied low. CLK=@leaf:CLOCK takes the leaf net of CLOCK's tree nearest to the
#                           flop. KIND@spare_gNN takes the spare from that group, where the shortest wire
#                           would put it too far from a port for its timing.
#   pin INST/PIN NET        an existing input pin moved onto NET.
#   layers M2-M5            the layers that the global routes of the touched nets keep to (M2-M7 if not
#                           given). The detailed router can still leave them where it finds no room.
# A net that does not exist yet is new, and exactly one gate must drive it. An existing net named as a
# gate's output loses its old driver, which keeps its place and inputs with its output left open.
proc read_change {path block spares} {
    set gates {}
    set moves {}
    set faults {}
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            gate {
                if {![regexp {^([a-z0-9]+)(?:@(spare_g\d+))?$} [lindex $words 1] -> kind group]} {
                    lappend faults "line $number: '[lindex $words 1]' is not KIND or KIND@GROUP"
                    continue
                }
                if {![dict exists $spares $kind]} {
                    lappend faults "line $number: no free spare cell of kind '$kind'"
                    continue
                }
                if {$group ne "" && ![llength [lsearch -all -glob [lmap inst [dict get $spares $kind] {$inst getName}] ${group}_*]]} {
                    lappend faults "line $number: no free spare cell of kind '$kind' in $group"
                    continue
                }
                set master [[lindex [dict get $spares $kind] 0] getMaster]
                set inputs {}
                set output {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        set output [$mterm getName]
                    } elseif {$kind ne "flop" || [$mterm getName] in {CLK D}} {
                        lappend inputs [$mterm getName]
                    }
                }
                set pins {}
                foreach word [lrange $words 2 end] {
                    if {![regexp {^([^=]+)=(\S+)$} $word -> pin net]} {
                        lappend faults "line $number: '$word' is not PIN=NET"
                    } elseif {$pin ni $inputs && $pin ne $output} {
                        lappend faults "line $number: $kind has no pin $pin to connect"
                    } elseif {[dict exists $pins $pin]} {
                        lappend faults "line $number: pin $pin is given twice"
                    } else {
                        dict set pins $pin $net
                    }
                }
                foreach pin [concat $inputs [list $output]] {
                    if {![dict exists $pins $pin]} {
                        lappend faults "line $number: $kind pin $pin is not connected"
                    }
                }
                lappend gates [dict create line $number kind $kind group $group pins $pins output $output]
            }
            pin {
                if {[llength $words] != 3} {
                    lappend faults "line $number: a pin move is 'pin INST/PIN NET'"
                    continue
                }
                lassign $words - name net
                set iterm [$block findITerm $name]
                if {$iterm eq "NULL"} {
                    lappend faults "line $number: no pin $name"
                } elseif {![$iterm isInputSignal]} {
                    lappend faults "line $number: $name is not an input"
                } else {
                    lappend moves [dict create line $number iterm $iterm net $net]
                }
            }
            layers {
                if {[llength $words] != 2 || ![regexp {^M([2-7])-M([2-7])$} [lindex $words 1] -> bottom top]
                    || $bottom >= $top} {
                    lappend faults "line $number: a layer range is 'layers Mn-Mm' within M2-M7"
                    continue
                }
                set ::eco_layers [lindex $words 1]
            }
            default {
                lappend faults "line $number: cannot read '$line'"
            }
        }
    }
    close $handle

    # every net is driven exactly once
    set driven {}
    foreach gate $gates {
        if {![dict exists $gate pins [dict get $gate output]]} {
            continue
        }
        set net [dict get $gate pins [dict get $gate output]]
        if {[dict exists $driven $net]} {
            lappend faults "line [dict get $gate line]: $net is already driven by line [dict get $driven $net]"
        }
        dict set driven $net [dict get $gate line]
        set existing [$block findNet $net]
        if {$existing ne "NULL"} {
            if {[llength [$existing getBTerms]] && [[lindex [$existing getBTerms] 0] getIoType] eq "INPUT"} {
                lappend faults "line [dict get $gate line]: $net is driven by an input port"
            }
            if {[$existing getSigType] ni {SIGNAL CLOCK}} {
                lappend faults "line [dict get $gate line]: $net is a supply net"
            }
        }
    }
    set used {}
    foreach gate $gates {
        dict for {pin net} [dict get $gate pins] {
            if {$pin ne [dict get $gate output]} {
                lappend used [list [dict get $gate line] $net]
            }
        }
    }
    foreach move $moves {
        lappend used [list [dict get $move line] [dict get $move net]]
    }
    foreach item $used {
        lassign $item number net
        if {[string match @leaf:* $net]} {
            continue
        }
        if {[$block findNet $net] eq "NULL" && ![dict exists $driven $net]} {
            lappend faults "line $number: net $net neither exists nor is driven by a gate"
        }
    }
    if {![llength $gates] && ![llength $moves]} {
        lappend faults "$path holds no change"
    }
    if {[llength $faults]} {
        error "metal eco: [join $faults {; }]"
    }
    return [list $gates $moves]
}

set eco_layers M2-M7
lassign [read_change $::env(ECO_FILE) $block $spares] gates moves
puts "metal eco: [llength $gates] gates and [llength $moves] pin moves in $::env(ECO_FILE)"

# choice of spares
# Each gate takes the free spare of its kind that adds the least wire: the sum of its distances to
# the boxes around the pins that each of its nets will hold. Gates with the most known connections
# go first, so that a gate fed only by other new gates follows them.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {name} {
    set points {}
    set leaving {}
    foreach move $::moves {
        lappend leaving [[dict get $move iterm] getName]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        set replaced [expr {$name in $::gate_outputs}]
        foreach iterm [$net getITerms] {
            if {[$iterm getName] in $leaving || ($replaced && [$iterm isOutputSignal])} {
                continue
            }
            lappend points [centre [$iterm getBBox]]
        }
        foreach bterm [$net getBTerms] {
            lappend points [centre [$bterm getBBox]]
        }
    }
    foreach move $::moves {
        if {[dict get $move net] eq $name} {
            lappend points [centre [[dict get $move iterm] getBBox]]
        }
    }
    dict for {index inst} $::chosen {
        if {$name in [dict values [dict get [lindex $::gates $index] pins]]} {
            lappend points [centre [$inst getBBox]]
        }
    }
    return $points
}

proc distance_to {point points} {
    if {![llength $points]} {
        return 0
    }
    lassign $point x y
    set xs [lmap item $points {lindex $item 0}]
    set ys [lmap item $points {lindex $item 1}]
    set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
    set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    return [expr {$dx + $dy}]
}

set gate_outputs [lmap gate $gates {dict get $gate pins [dict get $gate output]}]
set chosen {}
set microns [$block getDbUnitsPerMicron]
while {[dict size $chosen] < [llength $gates]} {
    set best_index -1
    set best_known -1
    set index 0
    foreach gate $gates {
        if {![dict exists $chosen $index]} {
            set known 0
            foreach net [dict values [dict get $gate pins]] {
                if {![string match @leaf:* $net] && [llength [net_points $net]]} {
                    incr known
                }
            }
            if {$known > $best_known} {
                set best_known $known
                set best_index $index
            }
        }
        incr index
    }
    set gate [lindex $gates $best_index]
    set nets [lsort -unique [lmap net [dict values [dict get $gate pins]] {
        if {[string match @leaf:* $net]} continue
        set net
    }]]
    set net_points_of {}
    foreach net $nets {
        dict set net_points_of $net [net_points $net]
    }
    set best {}
    set best_cost {}
    foreach inst [dict get $spares [dict get $gate kind]] {
        if {$inst in [dict values $chosen]} {
            continue
        }
        if {[dict get $gate group] ne "" && ![string match "[dict get $gate group]_*" [$inst getName]]} {
            continue
        }
        set point [centre [$inst getBBox]]
        set cost 0
        dict for {net points} $net_points_of {
            incr cost [distance_to $point $points]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal eco: line [dict get $gate line] finds no free spare of kind [dict get $gate kind] left"
    }
    dict set chosen $best_index $best
    puts [format "metal eco: line %d takes %s (%s), %.1f um from its connections" [dict get $gate line] \
        [$best getName] [[$best getMaster] getName] [expr {double($best_cost) / $microns}]]
}

# clock leaves of spare flops
# A leaf net is one whose sinks include register clock pins; its clock is the one that the timer
# propagates to those pins in the functional mode.
proc leaf_nets {clock_name} {
    set leaves {}
    foreach net [$::block getNets] {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
                && ![string match spare_g* [[$iterm getInst] getName]]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} {
            continue
        }
        set clocks [lmap clock [get_property [get_pins [[lindex $sinks 0] getName]] clocks] {get_full_name $clock}]
        if {$clock_name in $clocks} {
            lappend leaves $net
        }
    }
    return $leaves
}

set index 0
foreach gate $gates {
    dict for {pin net} [dict get $gate pins] {
        if {![regexp {^@leaf:(\S+)$} $net -> clock_name]} {
            continue
        }
        if {[dict get $gate kind] ne "flop" || $pin ne "CLK"} {
            error "metal eco: line [dict get $gate line]: @leaf serves only a flop's CLK"
        }
        set leaves [leaf_nets $clock_name]
        if {![llength $leaves]} {
            error "metal eco: line [dict get $gate line]: no leaf net of clock $clock_name"
        }
        set point [centre [[dict get $chosen $index] getBBox]]
        set nearest {}
        foreach leaf $leaves {
            set points [lmap iterm [$leaf getITerms] {centre [$iterm getBBox]}]
            set cost [distance_to $point $points]
            if {$nearest eq "" || $cost < $nearest_cost} {
                set nearest $leaf
                set nearest_cost $cost
            }
        }
        puts "metal eco: line [dict get $gate line] clocks [[dict get $chosen $index] getName] from [$nearest getName]"
        dict set gate pins $pin [$nearest getName]
        lset gates $index $gate
    }
    incr index
}
step_done "choosing spare cells"

# what must stay: every cell with its master, place and orientation
proc placement_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set placement_before [placement_record $block]

# connections
# Spares, their tie nets and any other dont_touch object are released for the edit and held again
# afterwards, since the database refuses to connect a dont_touch pin.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] $net
    }
}

proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets {}
    foreach item [list $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            lappend held_nets $item
            $item setDoNotTouch 0
        }
    }
    touch $old
    touch $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach item $held_nets {
        $item setDoNotTouch 1
    }
    $inst setDoNotTouch $held_inst
}

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        puts "metal eco: new net $name"
    }
    return $net
}

# The global routes of the touched nets keep to the description's layers.
set_routing_layers -signal $eco_layers -clock M4-M7
puts "metal eco: touched nets globally routed on $eco_layers"
global_route -start_incremental

# old drivers of existing nets that gates now drive
foreach gate $gates {
    set net [$block findNet [dict get $gate pins [dict get $gate output]]]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts "metal eco: [$iterm getName] no longer drives [$net getName]"
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            touch $net
            $iterm disconnect
            $inst setDoNotTouch $held
        }
    }
}

set index 0
foreach gate $gates {
    set inst [dict get $chosen $index]
    dict for {pin name} [dict get $gate pins] {
        connect_pin [$inst findITerm $pin] [net_for $name]
    }
    incr index
}
foreach move $moves {
    set iterm [dict get $move iterm]
    puts "metal eco: [$iterm getName] moves from [[$iterm getNet] getName] to [dict get $move net]"
    connect_pin $iterm [net_for [dict get $move net]]
}

# touched nets lose their wires and are routed again
proc clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
clear_wires [dict values $touched]
puts "metal eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
step_done "connecting and global routing"

# detailed route
# The router can stop with DRT-1231 on a pin without an access point on a net that was not touched.
# Such nets lose their wires as well and the route runs again, at most twice.
set drc_report $out/eco_drc.rpt
set attempt 0
while {1} {
    file delete $drc_report
    unset -nocomplain route_output
    set failed [catch {
        tee -variable route_output [list detailed_route -output_drc $drc_report -bottom_routing_layer M2 \
            -top_routing_layer M7 -verbose 1]
    } message]
    if {!$failed} {
        break
    }
    incr attempt
    if {![info exists route_output] || ![regexp {DRT-1231} "$message $route_output"] || $attempt > 2} {
        error "metal eco: detailed routing failed: $message"
    }
    set extra {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_output] {
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set extra [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    if {![dict size $extra]} {
        error "metal eco: detailed routing stopped with DRT-1231 on no pin that could be found"
    }
    puts "metal eco: DRT-1231, [dict size $extra] more nets routed again: [join [lsort [dict keys $extra]] {, }]"
    global_route -start_incremental
    clear_wires [dict values $extra]
    set touched [dict merge $touched $extra]
    global_route -end_incremental
}
step_done "detailed routing"

set antennas [check_antennas -report_file $out/eco_antennas.rpt]
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "metal eco: $markers markers left by the router, $antennas antenna violations"
if {$markers || $antennas} {
    error "metal eco: $markers router markers and $antennas antenna violations, see $drc_report"
}

# base layers
set moved {}
set placement_after [placement_record $block]
dict for {name place} $placement_before {
    if {![dict exists $placement_after $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $placement_after $name] ne $place} {
        lappend moved "$name from {$place} to {[dict get $placement_after $name]}"
    }
}
foreach name [dict keys $placement_after] {
    if {![dict exists $placement_before $name]} {
        lappend moved "$name added"
    }
}
if {[llength $moved]} {
    error "metal eco: [llength $moved] cells changed: [join [lrange $moved 0 19] {; }]"
}
puts "metal eco: [dict size $placement_after] cells kept their masters and places"
step_done "checking"

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L} $out/eco.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
set stage metal_eco
source $::env(FLOW_DIR)/backend_timing.tcl
lassign [report_slack "after the change"] setup hold
step_done "extraction and timing"

puts "metal eco: spare cells used: [join [lmap inst [dict values $chosen] {$inst getName}] {, }]"
puts [format "metal eco: %.1f s in all" [expr {([clock milliseconds] - $eco_start) / 1000.0}]]
if {$hold < 0 || $setup < 0} {
    error [format "metal eco: setup %.1f ps and hold %.1f ps after the change" $setup $hold]
}
