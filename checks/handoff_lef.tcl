# the block's abstract read back into a parent on the seven-layer kit, every signal pin routed to the
# parent's edge
set name handoff_lef
proc fail {message} {
    puts "FAIL $::name: $message"
    exit 1
}

set abstract $::env(HANDOFF_LEF)
set parent $::env(HANDOFF_PARENT)
set out $::env(HANDOFF_OUT)
set cell_lefs [lmap flavour {L R SL} { string cat $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
foreach path [list $::env(KIT_DIR)/tech.lef {*}$cell_lefs $abstract $parent $::env(KIT_DIR)/make_tracks.tcl] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}
file mkdir $out
source $::env(FLOW_DIR)/geometry.tcl

# kit and abstract
read_lef $::env(KIT_DIR)/tech.lef
foreach path $cell_lefs {
    read_lef $path
}
set db [ord::get_db]
set tech [$db getTech]
set handle [open $abstract]
set foreign {}
foreach {- layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [read $handle]] {
    if {[$tech findLayer $layer] eq "NULL"} {
        lappend foreign $layer
    }
}
close $handle
if {[llength $foreign]} {
    fail "$abstract names layers that the seven-layer kit lacks: [lsort -unique $foreign]"
}
if {[catch {read_lef $abstract} message]} {
    fail "$abstract does not load on $::env(KIT_DIR)/tech.lef: $message"
}
set micron [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    fail "$abstract holds no macro $::env(DESIGN)"
}
if {[$master getType] ne "BLOCK"} {
    fail "$::env(DESIGN) is of class [$master getType], not BLOCK"
}
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "$::env(DESIGN) is $width x $height um, not the die's $die_width x $die_height um"
}

set layers {}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    if {$shapes == 0} {
        fail "pin [$mterm getName] has no shape"
    }
    switch [$mterm getSigType] {
        SIGNAL { lappend signals $mterm }
        POWER - GROUND { dict set supplies [$mterm getName] [$mterm getSigType] }
    }
}
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $type} {
        fail "no $type pin $supply"
    }
    set on_top 0
    foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                incr on_top
            }
        }
    }
    if {$on_top == 0} {
        fail "supply pin $supply has no strap on M7"
    }
    puts "PASS $name: $supply ([string tolower $type]) has $on_top straps on M7"
}
set blocked {}
foreach obstruction [$master getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
}
puts "PASS $name: $abstract loads on the seven-layer kit, macro $::env(DESIGN) of class BLOCK, $width x $height um,\
[llength $signals] signal pins (shapes by layer: $layers), obstructions on [lsort -unique $blocked]"

# parent with the block placed as a macro
if {[catch {read_verilog $parent; link_design $::env(DESIGN)_parent} message]} {
    fail "$parent does not link against the abstract: $message"
}
set block [ord::get_db_block]
set instance [$block findInst u_block]
set unconnected {}
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
        lappend unconnected [[$iterm getMTerm] getName]
    }
}
set ports [llength [$block getBTerms]]
set pinless {}
foreach bterm [$block getBTerms] {
    if {[$master findMTerm [$bterm getName]] eq "NULL"} {
        lappend pinless [$bterm getName]
    }
}
if {$ports != [llength $signals] || [llength $unconnected] || [llength $pinless]} {
    set details [list "the netlist has $ports ports and the abstract [llength $signals] signal pins"]
    if {[llength $pinless]} {
        lappend details "ports without a pin: [join [lrange $pinless 0 4] {, }]"
    }
    if {[llength $unconnected]} {
        lappend details "pins without a net: [join [lrange $unconnected 0 4] {, }]"
    }
    fail [join $details "; "]
}

# The margin is a whole number of the track pitches of M3 to M7 (0.036, 0.048 and 0.064 um), so that the
# block's pins stay on the parent's tracks.
set margin 11.52
set parent_width [expr {$die_width + 2 * $margin}]
set parent_height [expr {$die_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $parent_width $parent_height] \
    -core_area [list 0 0 $parent_width $parent_height]
source $::env(KIT_DIR)/make_tracks.tcl
place_inst -name u_block -location [list $margin $margin] -status FIRM

# each parent pin faces its block pin on the nearest parent edge, on the same layer and track
set buried {}
foreach mterm $signals {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set low_x [expr {[$box xMin] / double($micron)}]
    set low_y [expr {[$box yMin] / double($micron)}]
    set high_x [expr {[$box xMax] / double($micron)}]
    set high_y [expr {[$box yMax] / double($micron)}]
    set size [list [expr {$high_x - $low_x}] [expr {$high_y - $low_y}]]
    set x [expr {$margin + ($low_x + $high_x) / 2}]
    set y [expr {$margin + ($low_y + $high_y) / 2}]
    set gaps [dict create west $low_x east [expr {$width - $high_x}] south $low_y north [expr {$height - $high_y}]]
    if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        set gaps [dict remove $gaps south north]
    } else {
        set gaps [dict remove $gaps west east]
    }
    set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    if {[dict get $gaps $edge] > 0.0005} {
        lappend buried [$mterm getName]
    }
    switch $edge {
        west { set x [expr {[lindex $size 0] / 2}] }
        east { set x [expr {$parent_width - [lindex $size 0] / 2}] }
        south { set y [expr {[lindex $size 1] / 2}] }
        north { set y [expr {$parent_height - [lindex $size 1] / 2}] }
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location [list $x $y] -pin_size $size
}
if {[llength $buried]} {
    puts "note: [llength $buried] pins do not reach the block's edge, such as [lrange $buried 0 4]"
}

# pin access, then global and detailed routing of every net
set_routing_layers -signal M2-M7
if {[catch {pin_access} message]} {
    fail "the router finds no access to some pins: $message"
}
puts "PASS $name: the router found access points for all [llength $signals] signal pins"
if {[catch {global_route -congestion_iterations 50} message]} {
    fail "global routing failed: $message"
}
set report $out/drc.rpt
file delete $report
if {[catch {detailed_route -output_drc $report -droute_end_iter 64} message]} {
    fail "detailed routing failed: $message"
}
if {![file isfile $report]} {
    fail "detailed routing wrote no violation report $report"
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set opens [check_wiring]
if {$violations || [llength $unrouted] || $opens} {
    fail "after detailed routing: $violations violations (see $report), [llength $unrouted] nets without wire\
such as [lrange $unrouted 0 4], $opens wiring faults"
}
write_def $out/parent.def
puts "PASS $name: all $ports nets routed from the parent's edge to the block's pins, 0 violations, 0 wiring faults"
