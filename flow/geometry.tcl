# outline, fixed at rtl freeze
set die_width 255.744
set die_height 159.84
set core_margin 2.16

# Macro corners sit on a 0.432 um grid in x (sites and the M3 and M5 tracks) and a 2.16 um grid in y
# (rows and the M4 tracks), so that every macro pin lies on an M4 track in either orientation.
set grid_x 0.432
set grid_y 2.16

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

set ram_width 16.72
set ram_height 42.0
set regfile_width 8.36
set tag_height 28.0
set wait_height 33.6

# columns, west to east
set slice_pitch 45.36
set spine_width 54.432
set back_gap 0.432
set slice_left [list $core_left [expr {$core_left + $slice_pitch}] \
    [expr {$core_left + 2 * $slice_pitch + $spine_width}] [expr {$core_left + 3 * $slice_pitch + $spine_width}]]
set spine_left [expr {$core_left + 2 * $slice_pitch}]
set spine_right [expr {$spine_left + $spine_width}]

# rows of macros, north to south
set north_band 18.48
set macro_gap 1.2
