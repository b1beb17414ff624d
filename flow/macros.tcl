source $::env(FLOW_DIR)/geometry.tcl
read_db $::env(RESULTS_DIR)/pins.odb

proc snap {value step} {
    expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# find the macros by master and name
set block [ord::get_db_block]
array set bank {}
array set buffer {}
array set tag {}
set wait_ram {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x64" && [regexp {bank\[(\d+)\]} $name -> number] && [regexp {slice\[(\d+)\]} $name -> slice]} {
        set bank($slice,$number) $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {write_back.*\[(\d+)\]} $name -> slice]} {
        set buffer($slice) $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {tag[a-z_]*\[(\d+)\]} $name -> part]} {
        set tag($part) $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend wait_ram $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[array size bank] != 16 || [array size buffer] != 4 || [array size tag] != 3 || [llength $wait_ram] != 1} {
    error "expected 16 way banks, 4 write-back buffers, 3 tag macros and 1 wait-list macro"
}

# Each slice column holds its four way banks in two rows of two, the west one mirrored, so that the pins
# of each pair face the channel between them. The write-back buffer sits under the west bank, also
# mirrored, with its pins towards the free area under the channel.
set row_a [snap [expr {$core_top - $north_band - $ram_height}] $grid_y]
set row_b [snap [expr {$row_a - $macro_gap - $ram_height}] $grid_y]
set buffer_row [snap [expr {$row_b - $macro_gap - $tag_height}] $grid_y]
for {set slice 0} {$slice < 4} {incr slice} {
    set west [lindex $slice_left $slice]
    set east [snap [expr {$west + $slice_pitch - $back_gap - $ram_width}] $grid_x]
    place $bank($slice,0) $west $row_a MY
    place $bank($slice,1) $east $row_a R0
    place $bank($slice,2) $west $row_b MY
    place $bank($slice,3) $east $row_b R0
    place $buffer($slice) $west $buffer_row MY
}

# The spine holds the tag macros and the wait-list macro in the same arrangement, flush with the
# slices on either side, with the tag pipeline in the channel between them.
set spine_west [expr {$spine_left + $back_gap}]
set spine_east [snap [expr {$spine_right - $back_gap - $regfile_width}] $grid_x]
set tag_row [snap [expr {$row_a + $ram_height - $tag_height}] $grid_y]
set wait_row [snap [expr {$tag_row - $macro_gap - $wait_height}] $grid_y]
place $tag(0) $spine_west $tag_row MY
place $tag(1) $spine_east $tag_row R0
place $tag(2) $spine_west [snap [expr {$wait_row + $wait_height - $tag_height}] $grid_y] MY
place [lindex $wait_ram 0] $spine_east $wait_row R0

# keep-outs, then taps in what is left of the rows
set halo_x 1.296
set halo_y 1.08

# The tap step's halo only cuts the rows, so each macro and its halo also get a hard placement
# blockage, which the database and the DEF carry to every later step.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area
write_db $::env(RESULTS_DIR)/macros.odb
write_def $::env(RESULTS_DIR)/macros.def
