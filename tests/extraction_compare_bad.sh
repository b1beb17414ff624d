#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
kit=${KIT_DIR:-build/kit}
threads=${THREADS:-4}
first=$results/final.spef
second=${EXTRACTION_SECOND:-$results/final_signoff.spef}
work=build/checks/extraction_bad
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

compare() {
    local out=$1
    shift
    make --no-print-directory -f checks/checks.mk THREADS="$threads" RESULTS="$results" KIT="$kit" \
        EXTRACTION_FIRST="$first" EXTRACTION_SECOND="$second" EXTRACTION_OUT="$work/$out" extraction-compare "$@"
}

# a case is shown only where the comparison passes on the good inputs and fails with the expected words
if compare good > "$work/good.txt" 2>&1; then
    good=pass
    echo "good: $(grep '^PASS' "$work/good.txt" | cut -c1-160)"
else
    good=fail
    echo "good: the comparison fails on the good inputs, see $work/good.txt"
fi
expect() {
    local name=$1 says=$2
    shift 2
    if [ "$good" != pass ]; then
        echo "bad $name: not shown, the comparison does not pass on the good inputs"
        missed=$((missed + 1))
        return
    fi
    if compare "$name" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the comparison passed"
        missed=$((missed + 1))
    elif grep '^FAIL' "$work/$name.txt" | grep -q -- "$says"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | grep -- "$says" | head -1 | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, the comparison did not fail with '$says'"
        missed=$((missed + 1))
    fi
}

# a file named but missing
expect missing_spef "no file" EXTRACTION_SECOND="$work/missing.spef"

# the first file cut short inside a net, after the first *CAP line past its middle
half=$(( $(wc -l < "$first") / 2 ))
cut_at=$(awk -v half="$half" 'NR > half && $1 == "*CAP" {print NR; exit}' "$first")
head -n "$((cut_at + 1))" "$first" > "$work/truncated.spef"
expect truncated "has no \*END" EXTRACTION_FIRST="$work/truncated.spef"

# one capacitor of the second file that is no number
awk '!done && $1 ~ /^[0-9]+$/ && NF == 3 && seen {$3 = "0.0001x"; done = 1} $1 == "*CAP" {seen = 1} {print}' \
    "$second" > "$work/unparsed.spef"
expect unparsed_line "unparsed line" EXTRACTION_SECOND="$work/unparsed.spef"

# the second file without the first net that has resistors, so a routed net is missing
net=$(awk '$1 == "*D_NET" {name = $2} $1 == "*RES" {print name; exit}' "$second")
awk -v net="$net" '$1 == "*D_NET" && $2 == net {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' \
    "$second" > "$work/net_left_out.spef"
expect net_left_out "routed nets are missing" EXTRACTION_SECOND="$work/net_left_out.spef"

# the second file without its capacitance unit
grep -v '^\*C_UNIT' "$second" > "$work/no_unit.spef"
expect no_unit "no \*C_UNIT line" EXTRACTION_SECOND="$work/no_unit.spef"

# a wiring line of a net with a word that the DEF reader does not know
awk '$1 == "NETS" {nets = 1} nets && !done && $1 == "NEW" && $2 == "M3" {sub(/NEW M3/, "NEW M3 SHAPEX"); done = 1} {print}' \
    "$results/final.def" > "$work/unparsed.def"
expect unparsed_def_line "unparsed word 'SHAPEX'" EXTRACTION_DEF="$work/unparsed.def"

rm -f "$work"/*.spef "$work"/*.def
echo "extraction_compare_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
