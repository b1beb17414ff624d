set started [clock milliseconds]

proc fail {message} {
    puts "FAIL hold_report: $message"
    exit 1
}

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# inputs
foreach name {HOLD_DB HOLD_SPEF HOLD_OUT FLOW_DIR KIT_DIR SDC_FILE PLATFORM_DIR MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set power_file [expr {[info exists ::env(HOLD_POWER)] ? $::env(HOLD_POWER) : ""}]
set shift_sdc [string map {.func. .shift.} $::env(SDC_FILE)]
if {$shift_sdc eq $::env(SDC_FILE)} {
    fail "$::env(SDC_FILE) is not named as functional constraints (.func.), so the shift ones cannot be found"
}
set inputs [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(SDC_FILE) $shift_sdc $::env(KIT_DIR)/setRC.tcl]
foreach stage {cts route eco} {
    lappend inputs $::env(FLOW_DIR)/$stage.tcl
}
if {$power_file ne ""} {
    lappend inputs $power_file
}
foreach path $inputs {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}
file mkdir $::env(HOLD_OUT)

# hold margins of the repairs
# A margin given through a variable is looked up in the same script.
set margins {}
foreach {stage title} {cts "clock tree" route "global route" eco "eco"} {
    set handle [open $::env(FLOW_DIR)/$stage.tcl]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline -line {^\s*repair_timing -hold .*-hold_margin\s+(\S+)} $text]
    if {[llength $found] != 2} {
        fail "[expr {[llength $found] / 2}] hold repairs with -hold_margin in $::env(FLOW_DIR)/$stage.tcl, not one"
    }
    set value [lindex $found 1]
    if {[string index $value 0] eq "\$"} {
        set name [string range $value 1 end]
        set found [regexp -all -inline -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text]
        if {[llength $found] != 2} {
            fail "no single value for $value in $::env(FLOW_DIR)/$stage.tcl"
        }
        set value [lindex $found 1]
    }
    if {![string is double -strict $value]} {
        fail "hold margin '$value' in $::env(FLOW_DIR)/$stage.tcl is not a number"
    }
    lappend margins $title $value
}

# design and constraints as the flow loads them after the clock tree
source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
foreach scene $scenes {
    read_spef -corner $scene $::env(HOLD_SPEF)
}
foreach scene {func_fast shift_fast} {
    if {$scene ni $scenes} {
        fail "no scene $scene after loading the constraints"
    }
}
puts "hold_report: design loaded after [elapsed]"

set block [ord::get_db_block]
set design [$block getName]
set micron [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# unit of an instance: its first two levels of hierarchy, without indices
proc unit_of {name} {
    set levels [lrange [split [plain $name] .] 0 end-1]
    if {![llength $levels]} {
        return (top)
    }
    set unit {}
    foreach level [lrange $levels 0 1] {
        lappend unit [regsub -all {\[\d+\]} $level {}]
    }
    return [join $unit .]
}

# kind of a master: macro, sequential, logic or none
proc kind_of {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    if {[$master isBlock]} {
        set kind macro
    } else {
        # a cell with setup or hold checks of its own is taken as sequential
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "NULL"} {
            set kind none
        } else {
            set kind logic
            foreach arc_set [$cell timing_arc_sets] {
                if {[sta::timing_role_is_check [$arc_set role]]} {
                    set kind sequential
                    break
                }
            }
        }
    }
    dict set ::kinds $name $kind
    return $kind
}
set kinds {}

# pin classes of the timing pins of sequential cells
set register_pins {
    SDF* {D D SI SI SE other}
    DFF* {D D}
    DHL* {D D}
    DLL* {D D}
    ICG* {ENA other SE other}
}

proc signal_pin {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

# endpoint key, or an error naming what cannot be classified
proc classify {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set key [plain [$inst getName]]/$pin
    switch [kind_of $master] {
        macro {
            if {[string match *clk $pin]} {
                return -code error "$key is the clock pin of a macro"
            }
            set pin_class macro:[regsub {\[\d+\]$} $pin {}]
        }
        sequential {
            set pin_class ""
            foreach {pattern pins} $::register_pins {
                if {[string match $pattern [$master getName]] && [dict exists $pins $pin]} {
                    set pin_class [dict get $pins $pin]
                    break
                }
            }
            if {$pin_class eq ""} {
                return -code error "$key is pin $pin of [$master getName], of no known class"
            }
        }
        default {
            return -code error "$key belongs to [$master getName], which has no timing model"
        }
    }
    if {![dict exists $::endpoints $key]} {
        dict set ::endpoints $key [dict create pin_class $pin_class unit [unit_of [$inst getName]] \
            master [$master getName] object $iterm]
    }
    return $key
}

# endpoints reached from a net through combinational cells
proc reach {net} {
    set name [$net getName]
    if {[dict exists $::reached $name]} {
        set found [dict get $::reached $name]
        if {$found eq "busy"} {
            return -code error "combinational loop through net [plain $name]"
        }
        return $found
    }
    dict set ::reached $name busy
    if {[catch {loads_of $net} found options]} {
        dict unset ::reached $name
        return -options $options $found
    }
    dict set ::reached $name $found
    return $found
}

proc loads_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            set key [plain [$bterm getName]]
            if {![dict exists $::endpoints $key]} {
                dict set ::endpoints $key [dict create pin_class port unit (ports) master "" object $bterm]
            }
            lappend found $key
        }
    }
    foreach iterm [$net getITerms] {
        if {![signal_pin $iterm] || [[$iterm getMTerm] getIoType] ni {INPUT INOUT}} {
            continue
        }
        set inst [$iterm getInst]
        if {[kind_of [$inst getMaster]] eq "logic"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet]]
                }
            }
        } else {
            lappend found [classify $iterm]
        }
    }
    return [lsort -unique $found]
}

# hold cells and their endpoints
set endpoints {}
set reached {}
set problems {}
set hold_cells {}
set hold_area 0.0
set hold_masters {}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {![$master isBlock] && ![string match FILLER* $master_name] && ![string match DECAP* $master_name] \
            && ![string match TAPCELL* $master_name]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        lappend problems "$name has [llength $outputs] outputs, not one"
        continue
    }
    set output [lindex $outputs 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        lappend problems "$name reaches no endpoint, its output is not connected"
        continue
    }
    if {[catch {reach $net} found]} {
        lappend problems "$name: $found"
        continue
    }
    if {![llength $found]} {
        lappend problems "$name reaches no endpoint"
        continue
    }
    dict set hold_cells $name [dict create master $master_name output $output endpoints $found]
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "hold_report: $problem"
    }
    fail "[llength $problems] of the hold cells cannot be traced, first: [lindex $problems 0]"
}
if {![dict size $hold_cells]} {
    fail "no instance named hold* in $::env(HOLD_DB)"
}
puts "hold_report: [dict size $hold_cells] hold cells traced to [dict size $endpoints] endpoints after [elapsed]"

# classes
proc class_of {pin_class} {
    switch -glob $pin_class {
        SI {return scan}
        macro:* {return macro}
        port {return port}
        default {return register}
    }
}
set class_order {scan macro register port}
set class_cells {}
set class_pins {}
set class_units {}
set combinations {}
set class_endpoints {}
foreach class $class_order {
    dict set class_cells $class {}
    dict set class_endpoints $class {}
}
dict for {name cell} $hold_cells {
    set classes {}
    set seen {}
    foreach key [dict get $cell endpoints] {
        set endpoint [dict get $endpoints $key]
        set pin_class [dict get $endpoint pin_class]
        set class [class_of $pin_class]
        if {$class ni $classes} {
            lappend classes $class
        }
        dict set class_endpoints $class $key 1
        foreach {table label} [list class_pins [list $pin_class [dict get $endpoint master]] \
                class_units [dict get $endpoint unit]] {
            if {![dict exists $seen $table $class $label]} {
                dict set seen $table $class $label 1
                dict incr $table [list $class {*}$label]
            }
        }
    }
    set ordered {}
    foreach class $class_order {
        if {$class in $classes} {
            lappend ordered $class
        }
    }
    set classes $ordered
    dict set hold_cells $name classes $classes
    foreach class $classes {
        dict lappend class_cells $class $name
    }
    dict incr combinations [join $classes +]
}
set multiple 0
dict for {combination count} $combinations {
    if {[string match *+* $combination]} {
        incr multiple $count
    }
}

# sign-off power of the workload
set power {}
if {$power_file ne ""} {
    set handle [open $power_file]
    set header [gets $handle]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$power_file begins with '$header', not instance, cell, internal_w, switching_w, leakage_w, total_w"
    }
    set line_number 1
    set total 0.0
    set hold_total 0.0
    set hold_rows 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unread line $line_number of $power_file: $line"
        }
        set watts [lindex $fields 5]
        set total [expr {$total + $watts}]
        if {[string match hold* [lindex $fields 0]]} {
            if {![dict exists $hold_cells [lindex $fields 0]]} {
                fail "$power_file lists [lindex $fields 0], which is no hold cell of this layout"
            }
            incr hold_rows
            set hold_total [expr {$hold_total + $watts}]
        }
    }
    close $handle
    if {$hold_rows != [dict size $hold_cells]} {
        fail "$power_file lists $hold_rows hold cells, the layout has [dict size $hold_cells]"
    }
    if {$total <= 0} {
        fail "$power_file gives no power"
    }
    set power [dict create total $total hold $hold_total]
}

# worst hold path through hold cells to each endpoint, read from the timer's full report
proc parse_paths {text} {
    set paths {}
    set lines [split $text \n]
    set count [llength $lines]
    set index 0
    set value {-?[0-9]+\.[0-9]+}
    set clock_line "^\\s*$value\\s+$value\\s+(?:clock \\S+ \\((?:rise|fall) edge\\)|clock source latency)$"
    set check_line "^\\s*($value)\\s+$value\\s+(?:library hold time|clock gating hold time|output external delay)$"
    while {$index < $count} {
        set line [lindex $lines $index]
        if {[string trim $line] eq ""} {
            incr index
            continue
        }
        if {[string trim $line] eq "No paths found."} {
            incr index
            continue
        }
        if {![regexp {^Startpoint: (\S+)} $line -> start]} {
            return -code error "line [expr {$index + 1}]: $line"
        }
        set path [dict create start $start]
        incr index
        # header lines, some of them with a description on the next line
        set header {}
        while {$index < $count} {
            set line [lindex $lines $index]
            if {[regexp {^\s+\(.*\)$} $line]} {
            } elseif {[regexp {^(Endpoint|Path Group|Path Type|Mode|Corner): (\S+)} $line -> field word]} {
                dict set header $field $word
            } elseif {[string trim $line] eq ""} {
                break
            } else {
                return -code error "line [expr {$index + 1}]: $line"
            }
            incr index
        }
        foreach field {Endpoint {Path Group} {Path Type} Mode Corner} {
            if {![dict exists $header $field]} {
                return -code error "path from $start without '$field'"
            }
        }
        if {[dict get $header {Path Type}] ne "min"} {
            return -code error "path from $start is of type [dict get $header {Path Type}]"
        }
        dict set path scene [dict get $header Corner]
        incr index
        if {![regexp {^\s+Delay\s+Time\s+Description$} [lindex $lines $index]] \
                || ![regexp {^-+$} [lindex $lines [expr {$index + 1}]]]} {
            return -code error "path from $start: no column heading at line [expr {$index + 1}]"
        }
        incr index 2

        # data arrival
        set points {}
        while 1 {
            set line [lindex $lines $index]
            incr index
            if {[regexp "^\\s+($value)\\s+data arrival time$" $line -> time]} {
                break
            } elseif {[regexp $clock_line $line]} {
            } elseif {[regexp "^\\s*($value)\\s+($value) \[v^\] input external delay$" $line -> delay time]} {
                lappend points [list "input external delay" $delay $time]
            } elseif {[regexp "^\\s*($value)\\s+($value) \[v^\] (\\S+) \\((\\S+)\\)$" $line -> delay time pin cell]} {
                lappend points [list $pin $delay $time]
            } else {
                return -code error "path from $start, line $index: $line"
            }
            if {$index >= $count} {
                return -code error "path from $start has no data arrival time"
            }
        }
        set arrival $time
        dict set path arrival $arrival

        # launch: the start register's clock pin, or the clock ahead of an input's external delay
        set launch -1
        for {set point 0} {$point < [llength $points]} {incr point} {
            set pin [lindex $points $point 0]
            if {$pin eq "input external delay" || [string first $start/ $pin] == 0} {
                set launch $point
                break
            }
        }
        if {$launch < 0} {
            return -code error "path from $start: its launch is not among the points"
        }
        if {$pin eq "input external delay"} {
            set launch_clock [lindex $points [expr {$launch - 1}] 2]
            set first_data [expr {$launch + 1}]
            if {[lindex $points $first_data 0] ne $start} {
                return -code error "path from $start: the input does not follow its external delay"
            }
        } else {
            set launch_clock [lindex $points $launch 2]
            set first_data [expr {$launch + 1}]
            if {[string first $start/ [lindex $points $first_data 0]] != 0} {
                return -code error "path from $start: no output of the start register after its clock pin"
            }
        }
        set launch_output [lindex $points $first_data 2]
        set hold_delay 0.0
        set hold_count 0
        set previous ""
        foreach point [lrange $points [expr {$first_data + 1}] end] {
            lassign $point pin delay
            set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[string match hold* $inst] && $inst eq $previous} {
                set hold_delay [expr {$hold_delay + $delay}]
                incr hold_count
            }
            set previous $inst
        }
        dict set path end_pin [lindex $points end 0]
        dict set path launch_clock $launch_clock
        dict set path clock_to_output [expr {$launch_output - $launch_clock}]
        dict set path hold_cells $hold_delay
        dict set path hold_count $hold_count
        dict set path other_data [expr {$arrival - $launch_output - $hold_delay}]

        # data required
        set capture ""
        set terms [dict create uncertainty 0.0 pessimism 0.0 check 0.0]
        set checks 0
        while 1 {
            set line [lindex $lines $index]
            incr index
            if {[regexp "^\\s+($value)\\s+data required time$" $line -> required]} {
                break
            } elseif {[string trim $line] eq ""} {
            } elseif {[regexp $clock_line $line]} {
            } elseif {[regexp "^\\s*($value)\\s+($value) \[v^\] (\\S+) \\((\\S+)\\)$" $line -> delay time pin cell]} {
                set capture $time
            } elseif {[regexp "^\\s*($value)\\s+($value)\\s+clock uncertainty$" $line -> delay]} {
                dict set terms uncertainty $delay
            } elseif {[regexp "^\\s*($value)\\s+($value)\\s+clock reconvergence pessimism$" $line -> delay]} {
                dict set terms pessimism $delay
            } elseif {[regexp $check_line $line -> delay]} {
                dict set terms check $delay
                incr checks
            } else {
                return -code error "path from $start, line $index: $line"
            }
            if {$index >= $count} {
                return -code error "path from $start has no data required time"
            }
        }
        if {$capture eq "" || $checks != 1} {
            return -code error "path from $start: no capture clock or not one hold check"
        }
        dict set path capture_clock $capture
        dict set path required $required
        dict for {term delay} $terms {
            dict set path $term $delay
        }

        # summary
        set expected [list "^-+$" "^\\s+($value)\\s+data required time$" "^\\s+(-$value)\\s+data arrival time$" "^-+$" \
            "^\\s+($value)\\s+slack \\((?:MET|VIOLATED)\\)$"]
        set slack ""
        foreach pattern $expected {
            set line [lindex $lines $index]
            incr index
            if {![regexp $pattern $line -> slack]} {
                return -code error "path from $start, line $index: $line"
            }
        }
        dict set path slack $slack
        dict set path need [expr {$slack - $hold_delay}]

        # the parts add up to the timer's own figures
        set sum $capture
        dict for {term delay} $terms {
            set sum [expr {$sum + $delay}]
        }
        if {abs($sum - $required) > 0.002 || abs($arrival - $required - $slack) > 0.002} {
            return -code error "path from $start: its parts do not add up to its required time or slack"
        }
        lappend paths $path
    }
    return $paths
}

# timer pin of a database pin or port
proc timer_pin {object} {
    if {[string match *dbBTerm* $object]} {
        set name [$object getName]
    } else {
        set name [[$object getInst] getName]/[[$object getMTerm] getName]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "the timer has no pin [plain $name]"
    }
    return $pin
}

proc time_endpoints {mode scene keys through} {
    set_mode $mode
    set pins [lmap key $keys {timer_pin [dict get $::endpoints $key object]}]
    set through_pins [lmap name $through {timer_pin [dict get $::hold_cells $name output]}]
    sta::redirect_string_begin
    set failed [catch {report_checks -path_delay min -scenes $scene -through $through_pins -to $pins \
        -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -format full_clock_expanded \
        -fields {input_pin} -digits 4} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report of $mode hold paths: $message"
    }
    if {[catch {parse_paths $text} paths]} {
        set handle [open $::env(HOLD_OUT)/hold_cells_unread.txt w]
        puts -nonewline $handle $text
        close $handle
        fail "unread report of $mode hold paths, $paths (kept in $::env(HOLD_OUT)/hold_cells_unread.txt)"
    }
    set asked {}
    foreach key $keys {
        dict set asked $key 1
    }
    set result {}
    foreach path $paths {
        set key [dict get $path end_pin]
        if {![dict exists $asked $key]} {
            fail "the $mode report ends a path at $key, which was not asked for"
        }
        if {[dict get $path scene] ne $scene} {
            fail "the report of $scene gives a path of [dict get $path scene]"
        }
        dict set result $key $path
    }
    return $result
}

# rows of the requirement table: class, pin group, mode
set rows {}
foreach class $class_order {
    set keys [dict keys [dict get $class_endpoints $class]]
    if {![llength $keys]} {
        continue
    }
    foreach mode {func shift} {
        lappend rows [dict create class $class group all mode $mode keys $keys]
    }
    if {$class eq "macro"} {
        set groups {}
        foreach key $keys {
            set endpoint [dict get $endpoints $key]
            dict lappend groups "[dict get $endpoint master] [dict get $endpoint pin_class]" $key
        }
        foreach group [lsort [dict keys $groups]] {
            lappend rows [dict create class $class group $group mode func keys [dict get $groups $group]]
        }
    }
}

set field_order {launch_clock clock_to_output hold_cells other_data arrival capture_clock check uncertainty pessimism
    required slack need}
set field_titles {
    launch_clock "launch clock at its pin"
    clock_to_output "launch clock to output"
    hold_cells "hold cells"
    other_data "other cells and wires"
    arrival "data arrival"
    capture_clock "capture clock at its pin"
    check "library hold time"
    uncertainty "clock uncertainty"
    pessimism "reconvergence pessimism"
    required "data required"
    slack "slack"
    need "need (slack less hold cells)"
}

proc summarize {paths} {
    set by_slack [lsort -real -index 1 [lmap {key path} $paths {list $key [dict get $path slack]}]]
    set worst [lindex $by_slack 0 0]
    set median [lindex $by_slack [expr {([llength $by_slack] - 1) / 2}] 0]
    set by_need [lsort -real -index 1 [lmap {key path} $paths {list $key [dict get $path need]}]]
    set largest [lindex $by_need 0 0]
    set median_need [lindex $by_need [expr {([llength $by_need] - 1) / 2}] 1]
    set short {}
    foreach limit [concat 0 [dict values $::margins]] {
        set count 0
        foreach pair $by_need {
            if {[lindex $pair 1] < $limit} {
                incr count
            }
        }
        lappend short $count
    }
    set mean {}
    foreach field [concat $::field_order hold_count] {
        set total 0.0
        dict for {key path} $paths {
            set total [expr {$total + [dict get $path $field]}]
        }
        dict set mean $field [expr {$total / [dict size $paths]}]
    }
    return [dict create worst [dict get $paths $worst] worst_key $worst median [dict get $paths $median] \
        median_key $median largest [dict get $paths $largest] largest_key $largest median_need $median_need \
        short $short mean $mean]
}

set results {}
foreach row $rows {
    dict with row {
        set through [dict get $class_cells $class]
        set paths [time_endpoints $mode ${mode}_fast $keys $through]
    }
    dict set row timed [dict size $paths]
    dict set row untimed [lmap key $keys {expr {[dict exists $paths $key] ? [continue] : $key}}]
    if {[dict size $paths]} {
        dict set row summary [summarize $paths]
    }
    lappend results $row
    puts "hold_report: $class [dict get $row group] $mode, [dict size $paths] of [llength $keys] timed after [elapsed]"
}

# scan inputs in the functional mode with scan_en held at 0, as the committed constraints hold it
set scan_keys [dict keys [dict get $class_endpoints scan]]
set case_check {}
if {[llength $scan_keys]} {
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
    set sample [dict get $endpoints [lindex $scan_keys 0] object]
    set enable [timer_pin [[$sample getInst] findITerm SE]]
    sta::redirect_string_begin
    report_constant $enable
    set constant [string trim [sta::redirect_string_end]]
    if {![regexp {(^|\n)\s*SE\s+0\s*$} $constant]} {
        fail "scan_en held at 0 does not reach [get_full_name $enable]: '$constant'"
    }
    set held [time_endpoints func func_fast $scan_keys [dict get $class_cells scan]]
    unset_case_analysis [get_ports scan_en]
    set case_check [dict create sample [get_full_name $enable] timed [dict size $held]]
    if {[dict size $held]} {
        dict set case_check summary [summarize $held]
    }
    puts "hold_report: scan inputs, scan_en at 0, [dict size $held] of [llength $scan_keys] timed after [elapsed]"
}

# report
proc ps {value} {
    return [format %.1f $value]
}

proc grouped {value} {
    set text [format %d $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

set report {}
set csv [list "section,name,detail,value"]
proc line {{text ""}} {
    lappend ::report $text
}
proc record {section name detail value} {
    set fields {}
    foreach field [list $section $name $detail $value] {
        if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend fields $field
    }
    lappend ::csv [join $fields ,]
}

line "Hold cells of $design"
line
line "Hold cells are the instances named hold*. Every figure of timing is at the fast corner."
line
line "Inputs"
line "  layout         $::env(HOLD_DB)"
line "  parasitics     $::env(HOLD_SPEF), read for each scene"
line "  constraints    $::env(SDC_FILE), $shift_sdc"
line "  power          [expr {$power_file eq "" ? "none given" : $power_file}]"
line "  margins        [join [lmap stage {cts route eco} {string cat $::env(FLOW_DIR)/$stage.tcl}] {, }]"
line

line "Cells"
line [format "  %-34s %8s %12s" "" count "area (um2)"]
dict for {master count} [lsort -stride 2 -index 0 $hold_masters] {
    line [format "  %-34s %8s" $master [grouped $count]]
}
line [format "  %-34s %8s %12.1f" "hold cells" [grouped [dict size $hold_cells]] $hold_area]
line [format "  %-34s %8s %12.1f" "standard cells" [grouped $cell_count] $cell_area]
line [format "  %-34s %7.1f%% %11.1f%%" "hold share" [expr {100.0 * [dict size $hold_cells] / $cell_count}] \
    [expr {100.0 * $hold_area / $cell_area}]]
line "  Standard cells are all but macros, fill (FILLER*), decap (DECAP*) and taps (TAPCELL*)."
line
record cells hold count [dict size $hold_cells]
record cells hold area_um2 [format %.3f $hold_area]
dict for {master count} [lsort -stride 2 -index 0 $hold_masters] {
    record cells $master count $count
}
record cells standard count $cell_count
record cells standard area_um2 [format %.3f $cell_area]

line "Power"
if {$power_file ne ""} {
    set share [expr {100.0 * [dict get $power hold] / [dict get $power total]}]
    line [format "  %-34s %8.3f mW" "hold cells" [expr {1e3 * [dict get $power hold]}]]
    line [format "  %-34s %8.3f mW" "whole block" [expr {1e3 * [dict get $power total]}]]
    line [format "  %-34s %8.2f%%" "hold share" $share]
    line "  This is the sign-off command's workload power at the typical corner."
    record power hold total_w [dict get $power hold]
    record power design total_w [dict get $power total]
    record power hold share_percent [format %.3f $share]
} else {
    line "  No power file was given."
}
line

line "Hold repair margins"
foreach {title value} $margins {
    line [format "  %-34s %5s ps" $title $value]
    record margin $title ps $value
}
line "  Each repair pads a path until its hold slack reaches the margin."
line

line "Classes"
line "  A hold cell is traced forward through combinational cells to the pins of registers, clock gates and"
line "  macros and to output ports. It is in class scan if it reaches a scan input (SI), macro if it reaches"
line "  a macro input, register if it reaches a register data pin (D) or another pin such as a clock gate's"
line "  enable, and port if it reaches an output port. A cell that reaches pins of several classes is"
line "  counted in each."
line [format "  %-34s %8s %10s" class cells endpoints]
foreach class $class_order {
    set count [llength [dict get $class_cells $class]]
    line [format "  %-34s %8s %10s" $class [grouped $count] [grouped [dict size [dict get $class_endpoints $class]]]]
    record class $class cells $count
    record class $class endpoints [dict size [dict get $class_endpoints $class]]
}
line [format "  %-34s %8s" "in more than one class" [grouped $multiple]]
record class multiple cells $multiple
line
line "  Each cell once, by the classes it reaches"
foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $combinations] {
    line [format "  %-34s %8s" $combination [grouped $count]]
    record combination $combination cells $count
}
line

line "Cells by class and pin class"
line [format "  %-10s %-16s %-20s %8s" class "pin class" master cells]
foreach class $class_order {
    foreach {triple count} [lsort -stride 2 -index 0 [dict filter $class_pins script {triple count} {
            expr {[lindex $triple 0] eq $class}}]] {
        lassign $triple - pin_class master
        line [format "  %-10s %-16s %-20s %8s" $class $pin_class $master [grouped $count]]
        record class_pin $class [string trim "$pin_class $master"] $count
    }
}
line "  Macro pins are named without their index."
line

line "Cells by class and unit"
line [format "  %-10s %-37s %8s" class unit cells]
foreach class $class_order {
    set items {}
    dict for {pair count} $class_units {
        lassign $pair pair_class unit
        if {$pair_class eq $class} {
            lappend items $unit $count
        }
    }
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $items] {
        line [format "  %-10s %-37s %8s" $class $unit [grouped $count]]
        record class_unit $class $unit $count
    }
}
line "  The unit is the first two levels of the endpoint's instance name, without indices."
line

proc row_title {row} {
    set group [dict get $row group]
    if {$group eq "all"} {
        set group [dict get {scan SI macro "all macro pins" register "D and other" port port} [dict get $row class]]
    } else {
        lassign $group master pin_class
        set group "[string range $pin_class 6 end] of $master"
    }
    return [list [dict get $row class] $group [dict get $row mode]]
}

line "Hold requirement at the fast corner (ps)"
line "  Each padded endpoint is timed by its worst hold path through a hold cell of its class. Need is that"
line "  path's slack less the delay of its hold cells (from their inputs to their outputs), so about the slack"
line "  it would have without them."
set columns "  %-8s %-30s %-5s %9s %7s %7s %7s %7s %7s"
line [format $columns class pins mode endpoints timed worst median median largest]
line [format $columns "" "" "" "" "" slack slack need need]
foreach row $results {
    lassign [row_title $row] class group mode
    set timed [dict get $row timed]
    set name [join [list $class $group $mode] " "]
    record requirement $name endpoints [llength [dict get $row keys]]
    record requirement $name timed $timed
    set figures {}
    if {$timed} {
        set summary [dict get $row summary]
        set figures [list [ps [dict get $summary worst slack]] [ps [dict get $summary median slack]] \
            [ps [dict get $summary median_need]] [ps [dict get $summary largest need]]]
    }
    line [string trimright [format $columns $class $group $mode [grouped [llength [dict get $row keys]]] [grouped $timed] \
        {*}[lrange [concat $figures {{} {} {} {}}] 0 3]]]
}
line

set margin_values [dict values $margins]
line "  Short of counts the endpoints whose need is below 0 ps and below each repair margin, so those that"
line "  the padding brings to hold and to that margin. Padding is what the endpoint of largest need asks"
line "  for to reach the same."
set columns "  %-8s %-30s %-5s %-24s %s"
line [format $columns class pins mode "short of" "padding for"]
line [format $columns "" "" "" "[join [concat 0 $margin_values] /] ps" "[join [concat 0 $margin_values] /] ps"]
foreach row $results {
    lassign [row_title $row] class group mode
    if {![dict get $row timed]} {
        continue
    }
    set summary [dict get $row summary]
    set need [dict get $summary largest need]
    set padding {}
    foreach margin [concat 0 $margin_values] count [dict get $summary short] {
        lappend padding [ps [expr {max(0.0, $margin - $need)}]]
        set name [join [list $class $group $mode] " "]
        record requirement $name short_of_${margin}_ps $count
        record requirement $name padding_for_${margin}_ps [lindex $padding end]
    }
    line [format $columns $class $group $mode [join [lmap count [dict get $summary short] {grouped $count}] /] \
        [join $padding /]]
}

foreach row $results {
    lassign [row_title $row] class group mode
    set timed [dict get $row timed]
    line
    line "  $class, $group, [expr {$mode eq "func" ? "functional" : "shift"}] mode"
    set name [join [list $class $group $mode] " "]
    if {$timed} {
        set summary [dict get $row summary]
        line [format "    %-30s %9s %9s %9s %9s" "" worst median "largest" mean]
        line [format "    %-30s %9s %9s %9s %9s" "" slack slack need ""]
        foreach field $field_order {
            set values {}
            foreach pick {worst median largest} {
                lappend values [ps [dict get $summary $pick $field]]
            }
            lappend values [ps [dict get $summary mean $field]]
            line [format "    %-30s %9s %9s %9s %9s" [dict get $field_titles $field] {*}$values]
            foreach pick {worst median largest mean} value $values {
                record requirement $name ${pick}_$field $value
            }
        }
        line [format "    %-30s %9d %9d %9d %9.2f" "hold cells on the path" [dict get $summary worst hold_count] \
            [dict get $summary median hold_count] [dict get $summary largest hold_count] [dict get $summary mean hold_count]]
        line "    worst slack   [dict get $summary worst_key]"
        line "    median slack  [dict get $summary median_key]"
        line "    largest need  [dict get $summary largest_key]"
    }
    set untimed [dict get $row untimed]
    if {[llength $untimed]} {
        line "    [grouped [llength $untimed]] endpoints without a hold path through a hold cell, such as"
        foreach key [lrange $untimed 0 4] {
            line "      $key"
        }
    }
}
line
line "  On a path from an input port, the launch clock is the clock at the reference pin of the port's input"
line "  delay, and launch to output is the input delay and the port's driver."
line

line "Scan inputs in the functional mode"
if {[dict size $case_check]} {
    set named {}
    foreach row $results {
        dict set named "[dict get $row class] [dict get $row group] [dict get $row mode]" $row
    }
    set flow_row [dict get $named "scan all func"]
    set shift_row [dict get $named "scan all shift"]
    line "  The flow frees scan_en in both modes. The committed functional constraints hold it at 0, as the"
    line "  sign-off command's functional mode does. Both cases were timed on the padded scan inputs. Held at 0,"
    line "  scan_en reaches the scan enable pins, such as [dict get $case_check sample], which reads 0."
    line [format "  %-36s %11s %9s %9s" "" "hold" "worst" "largest"]
    line [format "  %-36s %11s %9s %9s" "" "checks" "slack" "need"]
    foreach {label key source} [list "functional, scan_en free (flow)" func_free $flow_row \
            "functional, scan_en held at 0" func_held_0 $case_check shift shift $shift_row] {
        set timed [dict get $source timed]
        if {$timed} {
            set summary [dict get $source summary]
            line [format "  %-36s %11s %9s %9s" $label "[grouped $timed]/[grouped [llength $scan_keys]]" \
                [ps [dict get $summary worst slack]] [ps [dict get $summary largest need]]]
            record scan_en $key worst_slack [ps [dict get $summary worst slack]]
            record scan_en $key largest_need [ps [dict get $summary largest need]]
        } else {
            line [format "  %-36s %11s" $label "0/[grouped [llength $scan_keys]]"]
        }
        record scan_en $key timed $timed
    }
    set met {}
    foreach {label source} [list functional $flow_row "functional with scan_en at 0" $case_check shift $shift_row] {
        if {[dict get $source timed] && [dict get $source summary worst slack] >= 0} {
            lappend met $label
        }
    }
    set met [expr {[llength $met] ? [join $met {, }] : "none"}]
    line "  The padding of the scan inputs meets hold in these modes: $met."
} else {
    line "  No hold cell reaches a scan input."
}
line

set memory [expr {[sta::memory_usage] / 1048576.0}]
line [format "Run: %s wall, %.0f MB in use at the end" [elapsed] $memory]

set handle [open $::env(HOLD_OUT)/hold_cells.rpt w]
puts $handle [join $report \n]
close $handle
set handle [open $::env(HOLD_OUT)/hold_cells.csv w]
puts $handle [join $csv \n]
close $handle
puts [join $report \n]
puts "PASS hold_report: [dict size $hold_cells] hold cells, [llength $results] requirement rows,\
report in $::env(HOLD_OUT)/hold_cells.rpt"
