#!/usr/bin/env bash
# The metal eco stage on descriptions that it must refuse, each with the messages that it must give.
set -uo pipefail

out=${METAL_ECO_DIR:-build/metal_eco_bad}
mkdir -p "$out"
passed=0
failed=0

expect_refusal() {
    local name=$1 description=$2
    shift 2
    local log=$out/$name.log
    if make --no-print-directory metal-eco ECO="$description" METAL_ECO_DIR="$out/$name" >"$log" 2>&1; then
        echo "FAIL $name: the stage accepted '$description'"
        failed=$((failed + 1))
        return
    fi
    local message
    for message in "$@"; do
        if ! grep -qF -- "$message" "$log"; then
            echo "FAIL $name: '$message' is not in $log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "PASS $name: refused with $# expected messages"
    passed=$((passed + 1))
}

expect_refusal no_description "" "give the change description"
expect_refusal missing_file tests/eco/no_such_file.eco "tests/eco/no_such_file.eco is missing"
expect_refusal bad_lines tests/eco/bad_lines.eco \
    "line 3: no free spare cell of kind 'nand3'" \
    "line 4: ao22 pin B2 is not connected" \
    "line 4: 'B1' is not PIN=NET" \
    "line 5: no pin no_such_cell/A" \
    "line 6: ahb_hsel is driven by an input port" \
    "line 7: cannot read 'swap spare_g00_inv_0 spare_g00_inv_1'" \
    "line 8: net eco_floating neither exists nor is driven by a gate" \
    "line 9: eco_twice is already driven by line 8" \
    "line 10: nor2 pin Y is not connected"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
