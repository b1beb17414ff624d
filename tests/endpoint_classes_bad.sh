#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
kit=${KIT_DIR:-build/kit}
threads=${THREADS:-4}
work=${WORK:-build/checks/endpoint_classes_bad}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

netlist=$results/final.v
spef=$results/final_signoff.spef
for path in "$netlist" "$spef"; do
    if [ ! -f "$path" ]; then
        echo "FAIL endpoint-classes-bad: no file $path"
        exit 1
    fi
done

classes() {
    local name=$1
    shift
    python3 checks/endpoint_classes.py --netlist "$netlist" --spef "$spef" \
        --sdc constraints/crummock_cc.func.sdc constraints/crummock_cc.shift.sdc --period 1000 --design crummock_cc \
        --kit "$kit" --macros fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 --threads "$threads" \
        --log "$work/${name}_timer" --out "$work/$name.rst" --table "$work/$name.tsv" "$@"
}

caught=0
missed=0
expect() {
    local name=$1 says=$2
    shift 2
    if classes "$name" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the check passed"
        missed=$((missed + 1))
    elif grep -qE "^FAIL endpoint_classes: .*$says" "$work/$name.txt"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | head -1 | cut -c1-200)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, no FAIL line with '$says' (see $work/$name.txt)"
        missed=$((missed + 1))
    fi
}

# a timer that changes its own output: $1 name, $2 corner whose sessions it changes, $3 filter
timer() {
    cat > "$work/$1.sh" <<EOF
#!/usr/bin/env bash
if [ "\$CLASSES_CORNER" = "$2" ]; then
    sta -no_splash -exit "\$@" | $3
else
    sta -no_splash -exit "\$@"
fi
EOF
    chmod +x "$work/$1.sh"
}

expect no_spef "no file $work/missing.spef" --spef "$work/missing.spef"

# the clk port and its net renamed in the netlist, the cells' clk pins kept, so that the constraints find no
# clock port
sed -E 's/(^|[^.])\bclk\b/\1clk_renamed/g' "$netlist" > "$work/renamed_clk.v"
expect renamed_clk "constraints do not read cleanly in func mode at SS: .*port 'clk' not found" --netlist "$work/renamed_clk.v"

# the setup session's output cut inside the report of a worst path
timer cut_output slow "head -n -40"
expect cut_output "stops before its last line" --timer "$work/cut_output.sh"

# a setup line whose slack is not a number
timer unread_line slow "sed -e '0,/^endpoint_classes setup\t/s/\t[-0-9.]*\$/\tsee below/'"
expect unread_line "can't read 'endpoint_classes setup" --timer "$work/unread_line.sh"

# the hold sessions without the first endpoint's line
timer lost_hold fast "sed -e '0,/^endpoint_classes hold\t/{/^endpoint_classes hold\t/d}'"
expect lost_hold "gives the hold slack of [0-9]+ endpoints, not of the [0-9]+ listed" --timer "$work/lost_hold.sh"

expect time_out "did not end within 20 s" --timeout 20

if [ $missed -ne 0 ]; then
    echo "FAIL endpoint-classes-bad: $missed of $((caught + missed)) bad inputs passed or failed otherwise"
    exit 1
fi
echo "PASS endpoint-classes-bad: the check refused all $caught bad inputs"
