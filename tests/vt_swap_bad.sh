#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# The threshold swap runs on the routed layout, and the rule check must pass its report, on the layout
# before the swap and on the one after it. Each bad report adds one swap that the rule forbids, or breaks
# the report's form, and the check must refuse it.
results=${RESULTS_DIR:-build/crummock_cc}
work=build/checks/vt_swap_bad
rm -rf "$work"
mkdir -p "$work"
layout=${LAYOUT_COMMAND:?the make include gives the layout command}
export FLOW_DIR=${FLOW_DIR:-flow} KIT_DIR=${KIT_DIR:-build/kit} SDC_FILE=${SDC_FILE:-constraints/crummock_cc.func.sdc}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} CLK_PERIOD_PS=${CLK_PERIOD_PS:-1000}
export MACROS=${MACROS:-fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
for input in "$results/route.odb" "$results/route.spef"; do
    if [ ! -f "$input" ]; then
        echo "vt_swap_bad: no $input, so nothing was shown"
        exit 1
    fi
done

# the swap with its default settings, and cells that it must never pick
cat > "$work/swap.tcl" <<'TCL'
source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(ROUTED)/route.odb
set ::clock_tree_built 1
set modes {func shift}
source $::env(FLOW_DIR)/backend_sdc.tcl
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(ROUTED)/route.spef
set block [ord::get_db_block]

set picks [open $::env(WORK)/picks.txt w]
proc lvt {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *_ASAP7_75t_L $master]
                  && [[ord::get_db] findMaster [regsub {_L$} $master _SL]] ne "NULL"}]
}
foreach {case test} {
    clock_buffer {![string match spare_* $name] && [string match BUF* $master]
                  && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"}
    register {[string match SDF* $master] && ![string match spare_* $name]}
    hold_cell {[string match hold* $name]}
    delay_cell {[string match HB* $master] && ![string match hold* $name]}
    spare {[string match spare_* $name]}
} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[lvt $inst] && [expr $test]} {
            puts $picks "$case $name $master"
            break
        }
    }
}

# a cell that drives the worst hold path at FF
set path_end [lindex [find_timing_paths -path_delay min -scenes func_fast -group_path_count 1 -endpoint_path_count 1 \
                          -sort_by_slack] 0]
foreach point [$path_end points] {
    set pin [$point pin]
    if {[sta::Pin_is_top_level_port $pin] || ![sta::Pin_is_driver $pin]} {
        continue
    }
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    set master [[$inst getMaster] getName]
    if {[lvt $inst] && ![string match HB* $master] && ![string match hold* [$inst getName]]
        && ![string match SDF* $master]} {
        puts $picks "hold_path [$inst getName] $master"
        break
    }
}
close $picks

source $::env(FLOW_DIR)/vt_swap.tcl
vt_swap_critical -stage route -reports $::env(WORK)
write_db $::env(WORK)/swapped.odb
TCL

if ! ROUTED=$results WORK=$work $layout "$work/swap.tcl" > "$work/swap.log" 2>&1 || [ ! -f "$work/route_vt_swap.rpt" ]; then
    echo "vt_swap_bad: the swap did not run, see $work/swap.log"
    exit 1
fi
good=$work/route_vt_swap.rpt
echo "swap: $(grep '^vt swap route: .* cells swapped' "$work/swap.log" | cut -c1-200)"

# one forbidden swap in round 1, with the count raised to match
add_swap() {
    local out=$1 name=$2 old=$3 new=$4
    awk -v line="swap 1 $name $old $new 0.0 added_by_test 0.0" '
        /^swapped [0-9]+ cells in / { $2 = $2 + 1 }
        { print }
        /^swapped: / { print line }' "$good" > "$out"
}
while read -r case name master; do
    add_swap "$work/$case.rpt" "$name" "$master" "${master%_L}_SL"
done < "$work/picks.txt"
read -r _ name master < <(grep '^hold_path ' "$work/picks.txt")
add_swap "$work/not_twin.rpt" "$name" "$master" "${master%_L}_R"
awk '/^swapped: / { print; print "swap 1 broken line"; next } { print }' "$good" > "$work/unparsed.rpt"
awk '/^swap / && !done { done = 1; next } { print }' "$good" > "$work/short.rpt"
grep -v '^left ' "$good" > "$work/no_section.rpt"

caught=0
passed=0
missed=0
check() {
    local case=$1 database=$2 says=$3 report=$work/$1.rpt
    [ "$case" = good ] || [ "$case" = good_swapped ] && report=$good
    local status=0
    VT_REPORT=$report VT_DB=$database VT_SPEF=$results/route.spef $layout checks/vt_rule.tcl \
        > "$work/$case.log" 2>&1 || status=$?
    if [ "$says" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q '^PASS vt_rule:' "$work/$case.log"; then
            echo "good $case: passed, $(grep '^PASS vt_rule:' "$work/$case.log" | cut -c1-200)"
            passed=$((passed + 1))
        else
            echo "good $case: missed, the check did not pass (see $work/$case.log)"
            missed=$((missed + 1))
        fi
    elif [ "$status" -eq 0 ]; then
        echo "bad $case: missed, the check passed"
        missed=$((missed + 1))
    elif grep '^FAIL vt_rule:' "$work/$case.log" | grep -q -- "$says"; then
        echo "bad $case: caught, $(grep '^FAIL vt_rule:' "$work/$case.log" | head -1 | cut -c1-200)"
        caught=$((caught + 1))
    else
        echo "bad $case: missed, the check did not fail with '$says' (see $work/$case.log)"
        missed=$((missed + 1))
    fi
}
check good "$results/route.odb" pass
check good_swapped "$work/swapped.odb" pass
for case in clock_buffer register hold_cell delay_cell spare hold_path not_twin unparsed short no_section; do
    if [ ! -f "$work/$case.rpt" ]; then
        echo "bad $case: not shown, the layout has no such cell (see $work/picks.txt)"
        missed=$((missed + 1))
        continue
    fi
    case $case in
        clock_buffer|register) says="is on a clock network" ;;
        hold_cell|delay_cell) says="a hold cell" ;;
        spare) says="a spare cell" ;;
        hold_path) says="under the guard" ;;
        not_twin) says="not the SLVT twin" ;;
        unparsed) says="is not a line of a swap report" ;;
        short) says="cells were swapped and lists" ;;
        no_section) says="one of its two sections" ;;
    esac
    check "$case" "$results/route.odb" "$says"
done
echo "vt_swap_bad: $caught caught, $passed good passed, $missed missed"
[ "$missed" -eq 0 ]
