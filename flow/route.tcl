source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# pin edge of the wait-list macro
# fakeregfile_128x64 draws its M4 supply bars 24 nm from its pins, so the M4 patch under a via onto
# such a pin breaks the end-of-line rule. An M5 blockage along the pin edge makes the router reach
# these pins on M4 from the side.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set left {}
    set right {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set box [$iterm getBBox]
            lappend left [$box xMin]
            lappend right [$box xMax]
        }
    }
    set box [$inst getBBox]
    set edge_left [tcl::mathfunc::min {*}$left]
    set edge_right [tcl::mathfunc::max {*}$right]
    if {$edge_left == [$box xMin]} {
        odb::dbObstruction_create $block $m5 [expr {$edge_left - 60}] [$box yMin] [expr {$edge_right + 56}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {$edge_left - 56}] [$box yMin] [expr {$edge_right + 60}] [$box yMax]
    }
}

# global route
# The router writes a congestion report only when edges end over their capacity less the reserve,
# so an old report is removed before each route. It may stop with a track or two into the reserve at
# the macros' pin edges, so an edge counts as overflow only when its usage passes the tracks there.
# The report gives the capacity less the reserve in whole tracks, so the tracks of an edge are at least
# that capacity over 0.85, rounded up: a capacity of 5 comes from 6 or 7 tracks, and 6 wires fit.
set reserve 0.15
proc overflow_edges {report reserve} {
    set into_reserve 0
    set overflow 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set edges [regexp -all -inline -line {^\s*comment: capacity:(\d+) usage:(\d+)} $text]
    if {[llength $edges] / 3 != [regexp -all -line {^violation type:} $text]} {
        error "route: cannot read every edge of $report"
    }
    foreach {line capacity usage} $edges {
        if {$usage > ceil($capacity / (1.0 - $reserve) - 1e-6)} {
            incr overflow
        } else {
            incr into_reserve
        }
    }
    return [list $into_reserve $overflow]
}

set_global_routing_layer_adjustment M2-M7 $reserve
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
lassign [overflow_edges $reports/route_congestion.rpt $reserve] into_reserve overflow
puts "route: first global route, $overflow edges over their tracks, $into_reserve into the reserve"

estimate_parasitics -global_routing
set stage global_route
source $::env(FLOW_DIR)/backend_timing.tcl

# repair on the global routes
# Setup repair leaves the SLVT cells of the tree stage alone (-skip_vt_swap; it would otherwise size
# some of them onto LVT, as SLVT is dont_use), and the swap then mends what the new routes moved.
source $::env(FLOW_DIR)/vt_swap.tcl
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
vt_swap_critical -stage route -reports $reports -aim 60 -hold_aim 80 -hold_critical 15 -hold_guard 25

# The tree stage repaired hold on global routes with the same margins, so this repair only mends what
# the new routes moved. Detailed routing took about 1 ps from the paths that global routing
# estimated, and the eco stage mends what falls under 7 ps.
repair_timing -hold -hold_margin 9 -setup_margin 60
detailed_placement
check_placement -verbose
file delete $reports/route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
lassign [overflow_edges $reports/route_congestion.rpt $reserve] into_reserve overflow
puts "route: repaired global route, $overflow edges over their tracks, $into_reserve into the reserve"
if {$overflow} {
    error "route: $overflow edges over their tracks after repair, see $reports/route_congestion.rpt"
}

estimate_parasitics -global_routing
set stage global_repaired
source $::env(FLOW_DIR)/backend_timing.tcl

# antennas on the global routes
repair_antennas
check_antennas -report_file $reports/route_antennas_global.rpt

# detailed route, M2 to M7
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $markers markers left by the router, $antennas antenna violations"
if {$markers || $antennas} {
    error "route: $markers router markers and $antennas antenna violations, see $reports/route_drc.rpt"
}

# timing on extracted wires; the kit has one set of rules for both corners
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
set stage route
source $::env(FLOW_DIR)/backend_timing.tcl
