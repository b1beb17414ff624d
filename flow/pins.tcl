source $::env(FLOW_DIR)/geometry.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]
}

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc slice_bytes {data_a enable data_b slice} {
    set names {}
    for {set byte 0} {$byte < 8} {incr byte} {
        set low [expr {64 * $slice + 8 * $byte}]
        lappend names {*}[bits $data_a $low [expr {$low + 7}]]
        lappend names "$enable\[[expr {8 * $slice + $byte}]\]"
        lappend names {*}[bits $data_b $low [expr {$low + 7}]]
    }
    return $names
}

proc span {left right} {
    format "%.3f-%.3f" [expr {$left + 0.5}] [expr {$right - 0.5}]
}

# Each slice's data bits lie over its own column, byte by byte with the byte's enable between the two
# buses, north for the shader ports and south for AXI4.
set sliced {}
for {set slice 0} {$slice < 4} {incr slice} {
    set left [lindex $slice_left $slice]
    set right [expr {$left + $slice_pitch}]
    set north [slice_bytes sh_wr_data sh_wr_be sh_ret_data $slice]
    set south [slice_bytes axi_rdata axi_wstrb axi_wdata $slice]
    set_io_pin_constraint -pin_names $north -region top:[span $left $right] -group -order
    set_io_pin_constraint -pin_names $south -region bottom:[span $left $right] -group -order
    lappend sliced {*}$north {*}$south
}

# controls over the spine
set shader_controls {}
foreach name [ports sh_*] {
    if {$name ni $sliced} {
        lappend shader_controls $name
    }
}
set axi_controls {}
foreach name [ports axi_*] {
    if {$name ni $sliced} {
        lappend axi_controls $name
    }
}
set_io_pin_constraint -pin_names $shader_controls -region top:[span $spine_left $spine_right]
set_io_pin_constraint -pin_names $axi_controls -region bottom:[span $spine_left $spine_right]

# east edge: fabric port at the top, clocks and resets in the middle, scan below
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports ahb_*] -region right:[span [expr {$middle + 10}] $core_top]
set_io_pin_constraint -pin_names {hclk hresetn clk rst_n} -region right:[span [expr {$middle - 6}] [expr {$middle + 6}]]
set_io_pin_constraint -pin_names [concat scan_en scan_mode [ports scan_in*] [ports scan_out*]] \
    -region right:[span [expr {$middle - 40}] [expr {$middle - 10}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $::env(RESULTS_DIR)/pins.odb
write_def $::env(RESULTS_DIR)/pins.def
