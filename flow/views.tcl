# timing model of the routed block for one speed grade, one corner a session so that no corner's delays
# leak into another's
set corner $::env(VIEW_CORNER)
if {![info exists ::env(VIEW_SPEF)] || ![file isfile $::env(VIEW_SPEF)]} {
    error "views: VIEW_SPEF must name the parasitics of the routed block"
}
source $::env(FLOW_DIR)/corner_libraries.tcl

read_db $::env(RESULTS_DIR)/final.odb
source $::env(KIT_DIR)/setRC.tcl

# The functional constraints without their driving cells, which would otherwise add the driver's
# delay into every input arc of the model.
set views $::env(RESULTS_DIR)/views
file mkdir $views
set source [open $::env(SDC_FILE)]
set stripped [open $views/model_$::env(VIEW_NAME).sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $stripped $line
    }
}
close $source
close $stripped
set ::clock_tree_built 1
read_sdc $views/model_$::env(VIEW_NAME).sdc
read_spef $::env(VIEW_SPEF)

set model $views/$::env(VIEW_NAME).lib
write_timing_model -library_name $::env(VIEW_NAME) $model

# The model carries the area of the placed cells and macros. The parent places the block by its outline,
# so the cell's area is replaced by the die's.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
set handle [open $model]
set text [read $handle]
close $handle
set cell [string first "cell (\"$::env(DESIGN)\")" $text]
if {$cell < 0} {
    set cell [string first "cell ($::env(DESIGN))" $text]
}
if {$cell < 0 || ![regexp -indices -start $cell {area\s*:\s*([0-9.eE+-]+)\s*;} $text -> old]} {
    error "views: no area of cell $::env(DESIGN) in $model"
}
puts "views: cell area [string range $text {*}$old] um2 set to the die's $area um2"
set text [string replace $text {*}$old $area]
set handle [open $model w]
puts $handle "/* written by flow/views.tcl for a clk period of $::env(CLK_PERIOD_PS) ps at the $corner corner ($process) on\
    [file tail $::env(VIEW_SPEF)], with the die's area */"
puts -nonewline $handle $text
close $handle
