read_db $::env(RESULTS_DIR)/grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each DFFHQN or DFFLQN becomes its SDFH or SDFL twin of the same drive and flavour. Both store D and
# drive QN, so no logic changes. The masters differ in pins, so the flop is made anew under its own
# name on the same nets. SI stays open until the chains are stitched after global placement.
set replaced 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
            lappend others "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
}
if {[llength $others]} {
    error "registers without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "scan: $replaced flops replaced by scan flops"

global_connect

write_db $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
