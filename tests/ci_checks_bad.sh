#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# Each case damages a copy of the placed database, and the flow's ci checks must refuse it. The spare
# flops are the only unclocked registers allowed, so a register whose clock pin is cut must fail.
results=${RESULTS_DIR:-build/crummock_cc}
work=$results/ci_checks_bad
rm -rf "$work"
mkdir -p "$work"
layout=${LAYOUT_COMMAND:?the make include gives the layout command}

cat > "$work/damage.tcl" <<'EOF'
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
write_db $::env(DAMAGED)
EOF

caught=0
missed=0
for damage in unclocked; do
    database=$work/$damage.odb
    if ! DAMAGE=$damage DAMAGED=$database $layout "$work/damage.tcl" > "$work/$damage.damage.log" 2>&1; then
        echo "bad $damage: not shown, the damaged copy could not be written (see $work/$damage.damage.log)"
        missed=$((missed + 1))
        continue
    fi
    mkdir -p "$work/$damage/reports"
    if RESULTS_DIR=$work/$damage CHECK_DATABASE=$database $layout flow/ci_checks.tcl > "$work/$damage.log" 2>&1; then
        echo "bad $damage: missed, the ci checks passed"
        missed=$((missed + 1))
    elif grep -q "^ci: unconstrained endpoints or unclocked registers" "$work/$damage.log"; then
        echo "bad $damage: caught, $(grep '^ci: unconstrained' "$work/$damage.log" | head -1 | cut -c1-120)"
        caught=$((caught + 1))
    else
        echo "bad $damage: missed, the checks failed for another reason (see $work/$damage.log)"
        missed=$((missed + 1))
    fi
done
echo "ci_checks_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
