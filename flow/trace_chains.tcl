set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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
if {$traced != $flops} {
    lappend faults "the chains hold $traced of $flops scan flops"
}
if {[llength $faults]} {
    error "chains: [join $faults {; }]"
}
