# endpoints of a routed netlist in a plain timer, one mode at one corner
proc fail {message} {
    puts "FAIL endpoint_classes: $message"
    exit 1
}

foreach name {CLASSES_CORNER CLASSES_MODE CLASSES_NETLIST CLASSES_SPEF CLASSES_SDC DESIGN PLATFORM_DIR KIT_DIR MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLASSES_CORNER)
set mode $::env(CLASSES_MODE)
set macros $::env(MACROS)

# libraries of the corner
# The SLVT cells are read beside the LVT ones, so that a netlist swapped to SLVT in places still links.
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach threshold {LVT SLVT} {
    foreach group [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
                       OA_${threshold}_${process}_nldm_211120.lib.gz SEQ_${threshold}_${process}_nldm_220123.lib \
                       SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
        lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $macros {
    lappend libraries $::env(KIT_DIR)/$macro.lib
}
foreach path [concat $libraries [list $::env(CLASSES_NETLIST) $::env(CLASSES_SPEF) $::env(CLASSES_SDC)]] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}
foreach path $libraries {
    read_liberty $path
}

read_verilog $::env(CLASSES_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(CLASSES_SPEF)
set ::clock_tree_built 1
puts "endpoint_classes constraints begin"
read_sdc $::env(CLASSES_SDC)
puts "endpoint_classes constraints end"

report_units
foreach clock [all_clocks] {
    puts "endpoint_classes clock [get_full_name $clock] [get_property $clock period]\
        [llength [get_property $clock sources]]"
}

# port, macro, register, clock gate or other, with the pin that names a register start
proc kind {pin} {
    if {[get_property $pin is_port]} {
        return [list port [get_full_name $pin]]
    }
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    set clock ""
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate is_register_clock]} {
            set clock $candidate
            break
        }
    }
    if {$master in $::macros} {
        set kind macro
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {$clock ne ""} {
        set kind register
    } else {
        set kind other
    }
    set name [get_full_name $pin]
    if {$clock ne "" && [get_property $pin direction] eq "output"} {
        set name [get_full_name $clock]
    }
    return [list $kind:$master $name]
}

if {$corner eq "slow"} {
    # every setup endpoint under the threshold, with its worst path
    if {![info exists ::env(CLASSES_THRESHOLD)] || ![string is double -strict $::env(CLASSES_THRESHOLD)]} {
        fail "CLASSES_THRESHOLD is not a number"
    }
    set limit 1000000
    set paths [find_timing_paths -path_delay max -slack_max $::env(CLASSES_THRESHOLD) -group_path_count $limit \
                   -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
        fail "$limit paths or more under the threshold, so the list may be cut short"
    }
    foreach path $paths {
        lassign [kind [get_property $path endpoint]] end_kind end
        lassign [kind [get_property $path startpoint]] start_kind start
        puts "endpoint_classes setup\t$end\t$end_kind\t$start\t$start_kind\t[get_property $path slack]"
    }

    # full reports of the worst endpoints
    set ranked [lsort -real -index 1 [lsort -index 0 [lmap path $paths {
        list [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }]]]
    foreach entry [lrange $ranked 0 [expr {$::env(CLASSES_WORST) - 1}]] {
        set name [lindex $entry 0]
        set pin [get_pins -quiet $name]
        puts "endpoint_classes report $name begin"
        if {[llength $pin] != 1} {
            set pin [get_ports $name]
        }
        report_checks -path_delay max -to $pin -format full -fields {input_pin fanout cap slew} -digits 2
        puts "endpoint_classes report $name end"
    }
} else {
    # hold slack of the endpoints that the slow session listed
    if {![info exists ::env(CLASSES_ENDPOINTS)] || ![file isfile $::env(CLASSES_ENDPOINTS)]} {
        fail "no endpoint list for the fast corner"
    }
    set handle [open $::env(CLASSES_ENDPOINTS)]
    set names [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            fail "endpoint $name is not in the netlist"
        }
        puts "endpoint_classes hold\t$name\t[get_property $pin slack_min]"
    }
}

puts "endpoint_classes done $mode $corner"
