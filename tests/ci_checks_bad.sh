#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# Each case damages a copy of the placed database, and the flow's ci checks must refuse it. An idle spare
# flop, with its clock and other inputs tied and its output open, is the only unclocked register allowed, so
# a register whose clock pin is cut fails, a spare flop among them, and so does a spare flop whose output
# drives logic while its clock stays tied. A spare flop under another name is still idle and must pass.
results=${RESULTS_DIR:-build/crummock_cc}
work=$results/ci_checks_bad
rm -rf "$work"
mkdir -p "$work"
layout=${LAYOUT_COMMAND:?the make include gives the layout command}

cat > "$work/damage.tcl" <<'TCL'
read_db $::env(RESULTS_DIR)/global.odb
set block [ord::get_db_block]
set case $::env(DAMAGE)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$case eq "unclocked" && [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# the spare cells and their tie nets are kept from changes
set flop [$block findInst spare_g00_flop_0]
set inverter [$block findInst spare_g00_inv_0]
foreach spare [list $flop $inverter] {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
if {$case eq "spare_renamed"} {
    $flop rename idle_register
}
if {$case eq "spare_unclocked"} {
    [$flop findITerm CLK] disconnect
}

# the flop's output on the input of the group's first inverter, which leaves the tie net
if {$case eq "spare_output_used"} {
    set net [odb::dbNet_create $block spare_g00_flop_0_qn]
    [$flop findITerm QN] connect $net
    set input [$inverter findITerm A]
    $input disconnect
    $input connect $net
}
write_db $::env(DAMAGED)
TCL

caught=0
passed=0
missed=0
while read -r damage says; do
    database=$work/$damage.odb
    if ! DAMAGE=$damage DAMAGED=$database $layout "$work/damage.tcl" > "$work/$damage.damage.log" 2>&1; then
        echo "bad $damage: not shown, the damaged copy could not be written (see $work/$damage.damage.log)"
        missed=$((missed + 1))
        continue
    fi
    mkdir -p "$work/$damage/reports"
    status=0
    RESULTS_DIR=$work/$damage CHECK_DATABASE=$database $layout flow/ci_checks.tcl > "$work/$damage.log" 2>&1 || status=$?
    if [ "$says" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "^ci: 96 idle flops" "$work/$damage.log"; then
            echo "good $damage: passed, $(grep '^ci: 96 idle flops' "$work/$damage.log" | cut -c1-160)"
            passed=$((passed + 1))
        else
            echo "good $damage: missed, the ci checks did not pass with 96 idle flops (see $work/$damage.log)"
            missed=$((missed + 1))
        fi
    elif [ "$status" -eq 0 ]; then
        echo "bad $damage: missed, the ci checks passed"
        missed=$((missed + 1))
    elif grep -q "^ci: $says" "$work/$damage.log"; then
        echo "bad $damage: caught, $(grep "^ci: $says" "$work/$damage.log" | head -1 | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "bad $damage: missed, the checks did not fail with '$says' (see $work/$damage.log)"
        missed=$((missed + 1))
    fi
done <<'CASES'
unclocked unclocked register .*/CLK, CLK is open
spare_unclocked unclocked register spare_g00_flop_0/CLK, CLK is open
spare_renamed pass
spare_output_used unclocked register spare_g00_flop_0/CLK, QN drives spare_g00_flop_0_qn
CASES
echo "ci_checks_bad: $caught caught, $passed good passed, $missed missed"
[ "$missed" -eq 0 ]
