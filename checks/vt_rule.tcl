set started [clock milliseconds]

proc fail {message} {
    puts "FAIL vt_rule: $message"
    exit 1
}

# inputs
foreach name {VT_REPORT VT_DB VT_SPEF FLOW_DIR KIT_DIR SDC_FILE PLATFORM_DIR MACROS CLK_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(VT_REPORT) $::env(VT_DB) $::env(VT_SPEF)] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}

# swap report
set handle [open $::env(VT_REPORT)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set number 0
set guard ""
set count ""
set sections {}
set swaps {}
foreach line $lines {
    incr number
    set where "$::env(VT_REPORT):$number"
    if {[regexp {^stage \S+, aim \S+ ps, hold aim \S+ ps below \S+ ps of hold, hold guard (\S+) ps, share limit \S+%$} \
             $line -> guard]} {
        if {![string is double -strict $guard]} {
            fail "$where: hold guard '$guard' is not a number"
        }
    } elseif {[regexp {^swapped (\d+) cells in \d+ rounds, } $line -> count]} {
    } elseif {[regexp {^\S+ setup \S+ ps, hold \S+ ps at \S+$} $line]} {
    } elseif {$line eq ""} {
    } elseif {[regexp {^(swapped|left under aim without a candidate): } $line -> section]} {
        lappend sections $section
    } elseif {[lindex $sections end] eq "swapped" && [regexp {^swap (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line \
                                                           -> round name old new delay endpoint slack]} {
        lappend swaps [list $round $name $old $new $number]
    } elseif {[lindex $sections end] eq "left under aim without a candidate" && [string match "left *" $line]} {
    } else {
        fail "$where is not a line of a swap report: [string range $line 0 119]"
    }
}
if {$guard eq "" || $count eq "" || $sections ne {swapped {left under aim without a candidate}}} {
    fail "$::env(VT_REPORT) lacks its settings, its count or one of its two sections"
}
if {[llength $swaps] != $count} {
    fail "$::env(VT_REPORT) says $count cells were swapped and lists [llength $swaps]"
}

# the layout before the swap, timed as the flow times it after routing
source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(VT_DB)
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(VT_SPEF)
set hold_scenes {func_fast shift_fast}
foreach scene $hold_scenes {
    if {$scene ni $scenes} {
        fail "no scene $scene after loading the constraints"
    }
}
set block [ord::get_db_block]
set db [ord::get_db]

# masters as the report names them; cells already swapped in the database go back first
set restored 0
foreach swap $swaps {
    lassign $swap round name old new number
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$::env(VT_REPORT):$number: no instance $name in $::env(VT_DB)"
    }
    if {![regexp {^(.*)_ASAP7_75t_L$} $old -> base] || $new ne "${base}_ASAP7_75t_SL"} {
        fail "$::env(VT_REPORT):$number: $name goes from $old to $new, which is not the SLVT twin of an LVT cell"
    }
    set master [[$inst getMaster] getName]
    if {$master eq $new} {
        $inst swapMaster [$db findMaster $old]
        incr restored
    } elseif {$master ne $old} {
        fail "$::env(VT_REPORT):$number: $name is $master in $::env(VT_DB), not $old or $new"
    }
}

# every swap in the order of its round, on the timing that the round saw
set worst 1e30
set worst_name ""
foreach round [lsort -integer -unique [lmap swap $swaps {lindex $swap 0}]] {
    set batch {}
    foreach swap $swaps {
        lassign $swap swap_round name old new number
        if {$swap_round != $round} {
            continue
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            fail "round $round swapped $name, a macro"
        }
        if {[string match hold* $name] || [string match HB* $old]} {
            fail "round $round swapped $name ($old), a hold cell"
        }
        if {[string match spare_* $name]} {
            fail "round $round swapped $name, a spare cell"
        }
        if {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} $old]} {
            fail "round $round swapped $name ($old), a tie, tap, fill or decap cell"
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [sta::find_pin $name/$pin_name]
            if {$pin eq "NULL"} {
                fail "the timer has no pin $name/$pin_name"
            }
            if {[sta::is_clock $pin]} {
                fail "round $round swapped $name ($old), whose pin $pin_name is on a clock network"
            }
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach path_end [find_timing_paths -path_delay min -scenes $hold_scenes -through $pin \
                                  -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path_end slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_name $name/$pin_name
                }
                if {$slack < $guard} {
                    fail [format "round %d swapped %s (%s), whose output %s carries a hold path with %.1f ps at %s,\
                                  under the guard of %g ps" $round $name $old $pin_name $slack \
                              [join $hold_scenes " or "] $guard]
                }
            }
        }
        lappend batch $inst $new
    }
    foreach {inst new} $batch {
        $inst swapMaster [$db findMaster $new]
    }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$worst_name eq ""} {
    set least "no hold path through their outputs"
} else {
    set least [format "least hold slack at their outputs %.1f ps (%s) against a guard of %g ps" $worst $worst_name $guard]
}
puts [format "PASS vt_rule: %d swapped cells of %s, none a macro, hold, spare, tie, physical or clock cell, %s,\
              %d taken back from the database first, %.1f s" [llength $swaps] [file tail $::env(VT_REPORT)] $least \
          $restored $seconds]
