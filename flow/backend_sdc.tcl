# constraints by mode, each timed at both corners
# A constant scan_en keeps its nets out of slew repair, and sign-off checks their slew all the same,
# so it is freed in both modes.
foreach mode $modes {
    read_sdc -mode $mode [string map [list .func. .$mode.] $::env(SDC_FILE)]
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    foreach corner {slow fast} {
        if {"${mode}_$corner" ni $scenes} {
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
            lappend scenes ${mode}_$corner
        }
    }
}
set_mode func
