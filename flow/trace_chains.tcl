set block [ord::get_db_block]

# An idle spare flop has every input on a tie cell's net and its output open, and is the only scan flop
# left off the chains. It is known by these connections, so a spare that a change puts to use is counted.
proc idle_spare_flop {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] eq "OUTPUT" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

set flops 0
set idle_spares 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[idle_spare_flop $inst]} {
        incr idle_spares
    } else {
        incr flops
    }
}

# SI pins and scan outputs that a net reaches, through any buffers or inverters that repair put on
# the way, each with its polarity
proc scan_loads {net inverted} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set driven [[$inst findITerm Y] getNet]
            if {$driven ne "NULL"} {
                lappend loads {*}[scan_loads $driven [expr {$kind in {BUF HB} ? $inverted : !$inverted}]]
            }
        }
    }
    return $loads
}

set traced 0
set faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain has [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        if {$inverted} {
            lappend faults "chain $chain passes an odd number of inverters after $length flops"
        }
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$target getName]"
            }
            break
        }
        incr length
        set net [[$target findITerm QN] getNet]
    }
    incr traced $length
    puts "chains: chain $chain holds $length flops from scan_in to scan_out"
}
puts "chains: $idle_spares idle spare flops left off the chains"
if {$traced != $flops} {
    lappend faults "the chains hold $traced of $flops scan flops"
}
if {[llength $faults]} {
    error "chains: [join $faults {; }]"
}
