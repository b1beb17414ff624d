# abstract of the routed block for the parent's floorplan; it holds no timing, so it serves every speed grade
read_db $::env(RESULTS_DIR)/final.odb

set views $::env(RESULTS_DIR)/views
file mkdir $views
set abstract $views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set text [read $handle]
close $handle
set handle [open $abstract w]
puts $handle "# written by flow/abstract.tcl"
puts -nonewline $handle $text
close $handle
