# static drop of each supply net at the specification's macro power, fed at the package's feed points
set limit_pct $::env(IR_LIMIT_PCT)
set supply_volts 0.7
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet and cut resistance from the kit's per-micron values at minimum width
set rc [open $::env(KIT_DIR)/setRC.tcl]
set layers_set 0
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name per_um]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$per_um * 1000.0 * [$layer getWidth] / $dbu}]
        incr layers_set
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name per_cut]} {
        [$tech findLayer $name] setResistance [expr {$per_cut * 1000.0}]
        incr layers_set
    }
}
close $rc
if {$layers_set != 13} {
    puts "FAIL ir_drop: $layers_set of the 13 layer and via resistances found in setRC.tcl"
    exit 1
}

# cell power of the workload, with each macro at the specification's figure in place of its own view
array set macro_watts {}
foreach {master milliwatts} $::env(IR_MACRO_MW) {
    set macro_watts($master) [expr {$milliwatts * 1e-3}]
}
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set power [open $::env(IR_POWER)]
set header [gets $power]
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    puts "FAIL ir_drop: $::env(IR_POWER) does not begin with the instance power header"
    exit 1
}
set total 0.0
set macros 0
set unknown {}
while {[gets $power line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "FAIL ir_drop: unparsed power line: $line"
        exit 1
    }
    lassign $fields name master
    set watts [lindex $fields 5]
    if {[info exists macro_watts($master)]} {
        set watts $macro_watts($master)
        incr macros
    }
    if {$watts <= 0} {
        continue
    }
    if {![info exists by_name($name)]} {
        lappend unknown $name
        continue
    }
    set_pdnsim_inst_power -inst [$by_name($name) getName] -power $watts
    set total [expr {$total + $watts}]
}
close $power
if {[llength $unknown]} {
    puts "FAIL ir_drop: [llength $unknown] powered instances are not in the layout, first [lindex $unknown 0]"
    exit 1
}
if {$macros != $::env(IR_MACRO_COUNT)} {
    puts "FAIL ir_drop: $macros macros in the power file, $::env(IR_MACRO_COUNT) expected"
    exit 1
}
puts [format "ir_drop: %.2f mW in all, macros at %s mW" [expr {$total * 1e3}] $::env(IR_MACRO_MW)]

# feed points from the sign-off configuration's sources
set sources [open $::env(IR_SOURCES)]
set net_name ""
foreach line [split [read $sources] \n] {
    if {[regexp {^(VDD|VSS) = \[} $line -> net_name]} {
        set feed($net_name) {}
    } elseif {[regexp {^\s*\["M7", ([0-9.]+), ([0-9.]+)\],} $line -> x y] && $net_name ne ""} {
        lappend feed($net_name) $x $y
    }
}
close $sources

# The solver feeds a net at its pins, so the strap pins give way to one pin shape at each feed point.
# A feed point covers the width of one M7 strap.
set failed {}
set figures {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points [expr {[info exists feed($net_name)] ? $feed($net_name) : {}}]
    if {[llength $points] < 2 || [llength $points] % 2} {
        puts "FAIL ir_drop: no feed points for $net_name"
        exit 1
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set top [$tech findLayer M7]
    set half [expr {round(0.272 * $dbu)}]
    foreach {x y} $points {
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin $top [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
}
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
}
foreach net_name {VDD VSS} {
    set csv $::env(IR_OUT)/$net_name.voltage.csv
    file delete $csv
    analyze_power_grid -net $net_name -voltage_file $csv
    if {![file exists $csv]} {
        puts "FAIL ir_drop: no voltages written for $net_name"
        exit 1
    }
    set handle [open $csv]
    gets $handle
    set worst 0.0
    set where ""
    set count 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
        incr count
    }
    close $handle
    if {$count == 0} {
        puts "FAIL ir_drop: $csv holds no pins"
        exit 1
    }
    set pct [expr {100.0 * $worst / $supply_volts}]
    lappend figures [format "%s %.2f%% (%.1f mV at %s)" $net_name $pct [expr {$worst * 1e3}] $where]
    if {$pct > $limit_pct} {
        lappend failed $net_name
    }
}
if {[llength $failed]} {
    puts "FAIL ir_drop: [join $figures {; }], over $limit_pct% on [join $failed {, }]"
    exit 1
}
puts "PASS ir_drop: [join $figures {; }], at most $limit_pct%"
