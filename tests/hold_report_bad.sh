#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
kit=${KIT_DIR:-build/kit}
power=${POWER_INSTANCES:-build/signoff/crummock_cc/power/instances.tsv}
threads=${THREADS:-4}
work=build/checks/hold_bad
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# the good inputs first, so that a case's own settings override them
report() {
    local out=$1
    shift
    make --no-print-directory -f checks/checks.mk THREADS="$threads" RESULTS="$results" KIT="$kit" \
        POWER_INSTANCES="$power" HOLD_OUT="$work/$out" hold-report "$@"
}

# a case is shown only where the report passes on the good inputs and fails with the expected words
if report good > "$work/good.txt" 2>&1; then
    good=pass
    echo "good: $(grep '^PASS' "$work/good.txt" | cut -c1-160)"
else
    good=fail
    echo "good: the report fails on the good inputs, see $work/good.txt"
fi
expect() {
    local name=$1 says=$2
    shift 2
    if [ "$good" != pass ]; then
        echo "bad $name: not shown, the report does not pass on the good inputs"
        missed=$((missed + 1))
        return
    fi
    if report "$name" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the report passed"
        missed=$((missed + 1))
    elif grep '^FAIL' "$work/$name.txt" | grep -q -- "$says"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | grep -- "$says" | head -1 | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, the report did not fail with '$says'"
        missed=$((missed + 1))
    fi
}

# databases: the first hold cell's output left open, and a register's clock pin moved onto that output
cat > "$work/edit.tcl" <<EOF
read_db $results/final.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match hold* [\$inst getName]]} {
        set hold \$inst
        break
    }
}
set output [\$hold findITerm Y]
set net [\$output getNet]
\$output disconnect
write_db $work/floating.odb
\$output connect \$net

foreach inst [\$block getInsts] {
    if {[string match SDF* [[\$inst getMaster] getName]]} {
        set clock [\$inst findITerm CLK]
        break
    }
}
\$clock disconnect
\$clock connect \$net
write_db $work/clock_pin.odb
puts "edited [\$hold getName] and [[\$clock getInst] getName]"
EOF
if make --no-print-directory -f checks/checks.mk THREADS="$threads" --eval 'hold-edits: ; $(call run_layout,$(EDIT))' \
        EDIT="$work/edit.tcl" hold-edits > "$work/edit.txt" 2>&1 && [ -f "$work/clock_pin.odb" ]; then
    expect floating_output "reaches no endpoint" HOLD_DB="$work/floating.odb"
    expect clock_pin_load "of no known class" HOLD_DB="$work/clock_pin.odb"
else
    echo "bad floating_output, clock_pin_load: not shown, the databases were not written, see $work/edit.txt"
    missed=$((missed + 2))
fi

# files named but missing
expect missing_spef "no file" HOLD_SPEF="$work/missing.spef"
expect missing_power "no file" POWER_INSTANCES="$work/missing.tsv"

# a power file with one line cut short
awk -F'\t' 'NR == 100 {print $1 "\t" $2; next} {print}' "$power" > "$work/cut.tsv"
expect cut_power_line "unread line 100" POWER_INSTANCES="$work/cut.tsv"

# a min delay on the first padded scan input of the good report, whose line the report does not read
pin=$(awk '$1 == "worst" && $2 == "slack" {print $3; exit}' "$work/good/hold_cells.rpt")
if [ -n "$pin" ]; then
    mkdir -p "$work/constraints"
    cp constraints/crummock_cc.func.sdc constraints/crummock_cc.shift.sdc "$work/constraints/"
    echo "set_min_delay 20 -to [get_pins {$pin}]" >> "$work/constraints/crummock_cc.func.sdc"
    expect min_delay "unread report" HOLD_SDC="$work/constraints/crummock_cc.func.sdc"
else
    echo "bad min_delay: not shown, no padded endpoint in $work/good/hold_cells.rpt"
    missed=$((missed + 1))
fi

rm -f "$work"/*.odb
echo "hold_report_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
