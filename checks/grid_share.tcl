read_lef $::env(KIT_DIR)/tech.lef
foreach flavour {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
if {![file isfile $::env(GRID_DEF)]} {
    puts "FAIL grid_share: no file $::env(GRID_DEF)"
    exit 1
}
read_def $::env(GRID_DEF)

# the flow's own measure of the grid stage, run again on the given layout
file delete $::env(RESULTS_DIR)/grid_share.rpt
set failed [catch {source $::env(FLOW_DIR)/grid_share.tcl} message]
if {![file isfile $::env(RESULTS_DIR)/grid_share.rpt]} {
    puts "FAIL grid_share: no share report, $message"
    exit 1
}

set shares {}
set report [open $::env(RESULTS_DIR)/grid_share.rpt]
foreach line [split [string trim [read $report]] "\n"] {
    if {![regexp {^(M[567]) (\d+) of (\d+) tracks ([0-9.]+)%$} $line -> layer taken total share]} {
        puts "FAIL grid_share: unread line in the share report: $line"
        exit 1
    }
    dict set shares $layer "$share% ($taken of $total)"
    if {$layer in {M6 M7} && $share > 25.0 && !$failed} {
        set failed 1
        set message "$layer over 25%"
    }
}
close $report
if {[lsort [dict keys $shares]] ne {M5 M6 M7}} {
    puts "FAIL grid_share: the share report gives [dict keys $shares], not M5, M6 and M7"
    exit 1
}
set figures "[dict get $shares M6] of the M6 tracks and [dict get $shares M7] of the M7 tracks,\
    limit 25% each; M5 [dict get $shares M5]"
if {$failed} {
    puts "FAIL grid_share: $figures; $message"
    exit 1
}
puts "PASS grid_share: $figures"
exit 0
