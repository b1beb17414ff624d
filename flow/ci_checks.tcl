set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(RESULTS_DIR)/global.odb"}]
source $::env(FLOW_DIR)/libraries.tcl
read_db $database
set block [ord::get_db_block]
set faults {}

# constraints, noting every query that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
source $::env(SDC_FILE)
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}

# every endpoint timed
set report $::env(RESULTS_DIR)/reports/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle

# An unused spare flop has its clock and other inputs on tie cells' nets and its outputs open, and is the
# only unclocked register allowed. It is known by these connections, not by its name.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc idle_flop {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT"} {
            if {$net ne "NULL"} {
                return "$pin drives [$net getName]"
            }
        } elseif {$net eq "NULL"} {
            return "$pin is open"
        } elseif {![tie_net $net]} {
            return "$pin is on [$net getName], which no tie cell drives"
        }
    }
    return ""
}

set idle_flops 0
set busy {}
if {[regexp -line -indices {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.((?:\n[ \t]+\S+)*)} $text whole count pins]} {
    set listed [regexp -all -inline {\S+} [string range $text {*}$pins]]
    if {[llength $listed] != [string range $text {*}$count]} {
        lappend faults "[llength $listed] of [string range $text {*}$count] unclocked register pins listed in $report"
    }
    set text [string trim [string replace $text {*}$whole]]
    foreach pin $listed {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set reason "not in the database"
        } else {
            set reason [idle_flop $inst]
        }
        if {$reason eq ""} {
            incr idle_flops
        } else {
            lappend busy "$pin, $reason"
        }
    }
}
foreach register [lrange $busy 0 9] {
    lappend faults "unclocked register $register, see $report"
}
if {[llength $busy] > 10} {
    lappend faults "[expr {[llength $busy] - 10}] more unclocked registers, see $report"
}
if {$text ne ""} {
    lappend faults "check_setup finds more than idle flops ([lindex [split $text \n] 0]), see $report"
}
puts "ci: $idle_flops idle flops exempt as unclocked registers (clock and inputs tied, outputs open)"

# macros inside the core, on the placement grid, in a legal orientation and apart from each other
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "macro $name is off the placement grid"
    }
    if {[$inst getOrient] in {MY R180} && ![$master getSymmetryY]} {
        lappend faults "macro $name is mirrored against its symmetry"
    }
    if {[$inst getOrient] in {MX R180} && ![$master getSymmetryX]} {
        lappend faults "macro $name is mirrored against its symmetry"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned ([$inst getOrient])"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [[lindex $macros $first] getName] and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 24} {
    lappend faults "[llength $macros] macros where the floorplan has 24"
}

# supplies: every supply pin on its net, and each net's grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend faults "[expr {$open_pins - 10}] more supply pins off their nets"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "supply $net_name: $message"
    }
}

# names apart, since some netlist readers keep instances and nets in one name space
set name_clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        incr name_clashes
        if {$name_clashes <= 10} {
            lappend faults "instance [$inst getName] shares its name with a net"
        }
    }
}
if {$name_clashes > 10} {
    lappend faults "[expr {$name_clashes - 10}] more instances share their names with nets"
}

foreach fault $faults {
    puts "ci: $fault"
}
if {[llength $faults]} {
    error "ci: [llength $faults] faults in $database"
}
puts "ci: constraints, endpoints, macros, supplies and names are clean in $database"
