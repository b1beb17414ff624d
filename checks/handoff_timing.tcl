# the block's netlist, parasitics and standalone constraints of one corner in a plain timer
set corner $::env(HANDOFF_CORNER)
foreach path [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file isfile $path]} {
        puts "FAIL handoff_timing: no file $path"
        exit 1
    }
}
source $::env(FLOW_DIR)/corner_libraries.tcl

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)

# The constraints come before the parasitics, since a load set after them is timed wrongly until they
# are read again.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

puts "timing check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "timing check_setup end"

# pins of the register cells, to judge an unclocked register by its connections
foreach ref [lsort -unique [lmap cell [all_registers -cells] { get_property $cell ref_name }]] {
    set lib_pins [get_lib_pins -of_objects [lindex [get_lib_cells */$ref] 0]]
    puts "timing register $ref [lmap pin $lib_pins { string cat [get_property $pin name] : [get_property $pin direction] }]"
}

# worst slack of the paths that each clock captures, setup at the slow corner and hold at the fast one
set side [dict get {slow max fast min} $corner]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set worst ""
    set where ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    puts "timing slack $corner $side $clock $worst $where"
}
