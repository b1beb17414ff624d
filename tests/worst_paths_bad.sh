#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

signoff=${WORST_PATHS_SIGNOFF:-build/signoff/crummock_cc}
work=${WORK:-build/checks/worst_paths_bad}
rm -rf "$work"
mkdir -p "$work/good"

# the files that the excerpt reads, copied from a sign-off run
if [ ! -f "$signoff/report.json" ]; then
    echo "FAIL worst-paths-bad: no sign-off run in $signoff"
    exit 1
fi
cp "$signoff/report.json" "$work/good/"
for place in func/SS func/FF shift/SS shift/FF; do
    mkdir -p "$work/good/timing/$place"
    cp "$signoff/timing/$place/"{setup.rpt,hold.rpt,sta.tsv} "$work/good/timing/$place/"
done
good=$(realpath "$work/good")

excerpt() {
    local name=$1 folder=$2
    shift 2
    python3 checks/worst_paths.py --signoff "$folder" --sdc constraints/crummock_cc.func.sdc \
        constraints/crummock_cc.shift.sdc --design crummock_cc --log "$work/${name}_timer" --out "$work/$name.rst" "$@"
}

# a copy of the good files in which only the named one can be changed
copy() {
    local name=$1 file=$2
    mkdir -p "$work/$name"
    cp -rs "$good/." "$work/$name/"
    rm "$work/$name/$file"
    cp "$good/$file" "$work/$name/$file"
}

if ! excerpt good "$good" > "$work/good.txt" 2>&1; then
    echo "FAIL worst-paths-bad: the excerpt fails on the copied run, see $work/good.txt"
    exit 1
fi
echo "good: $(grep '^PASS' "$work/good.txt")"

caught=0
missed=0
expect() {
    local name=$1 says=$2
    shift 2
    if excerpt "$name" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the excerpt was written"
        missed=$((missed + 1))
    elif grep -q "^FAIL worst_paths: .*$says" "$work/$name.txt"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | head -1 | cut -c1-200)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, no FAIL line with '$says' (see $work/$name.txt)"
        missed=$((missed + 1))
    fi
}

expect no_folder "no sign-off folder" "$work/no_such_run"

copy no_report timing/shift/FF/hold.rpt
rm "$work/no_report/timing/shift/FF/hold.rpt"
expect no_report "no path report" "$work/no_report"

# a line that belongs to no known form, inside the third path
copy unread_line timing/func/SS/setup.rpt
awk '/^Startpoint:/ { paths++ }
     paths == 3 && /data arrival time/ && !done { print "                    see the note below"; done = 1 }
     { print }' "$good/timing/func/SS/setup.rpt" > "$work/unread_line/timing/func/SS/setup.rpt"
expect unread_line "can't read 'see the note below'" "$work/unread_line"

# the last path without its slack
copy cut_report timing/func/FF/hold.rpt
head -n -3 "$good/timing/func/FF/hold.rpt" > "$work/cut_report/timing/func/FF/hold.rpt"
expect cut_report "the last path has no slack" "$work/cut_report"

# the three worst hold endpoints alone
copy few_rows timing/shift/FF/sta.tsv
python3 - "$good/timing/shift/FF/sta.tsv" "$work/few_rows/timing/shift/FF/sta.tsv" <<'EOF'
import sys
rows = open(sys.argv[1]).read().splitlines()
hold = sorted((row for row in rows if row.startswith("slack\tmin\t")), key=lambda row: float(row.split("\t")[4]))
kept = set(hold[:3])
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(row for row in rows if not row.startswith("slack\tmin\t") or row in kept) + "\n")
EOF
expect few_rows "3 hold endpoints in timing/shift/FF/sta.tsv, fewer than 5" "$work/few_rows"

copy cut_table timing/func/SS/sta.tsv
head -n -1 "$good/timing/func/SS/sta.tsv" > "$work/cut_table/timing/func/SS/sta.tsv"
expect cut_table "does not close with its end row" "$work/cut_table"

expect no_port "port axi_arvalidd does not appear" "$good" --ports "axi_arvalid axi_arvalidd"

if [ $missed -ne 0 ]; then
    echo "FAIL worst-paths-bad: $missed of $((caught + missed)) bad inputs passed or failed otherwise"
    exit 1
fi
echo "PASS worst-paths-bad: the excerpt refused all $caught bad inputs"
