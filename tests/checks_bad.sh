#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
netlist=${CHECK_NETLIST:-$results/detail.v}
chains=${CHECK_CHAINS:-$results/reports/scan_chains.rpt}
placed=${CHECK_DEF:-$results/detail.def}
grid=${CHECK_GRID_DEF:-$results/grid.def}
views=${CHECK_MACRO_VIEWS:-build/kit}
threads=${THREADS:-3}
work=build/checks/bad
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# the good inputs first, so that a case's own settings override them
check() {
    local target=$1
    shift
    make --no-print-directory -f checks/checks.mk THREADS="$threads" CHECK_NETLIST="$netlist" CHECK_CHAINS="$chains" \
        CHECK_DEF="$placed" CHECK_GRID_DEF="$grid" CHECK_MACRO_VIEWS="$views" \
        "$target" "$@"
}

# a case is shown only where its check passes on the good inputs and fails with the expected words
declare -A good
expect() {
    local name=$1 target=$2 says=$3
    shift 3
    if [ -z "${good[$target]:-}" ]; then
        if check "$target" > "$work/good_$target.txt" 2>&1; then
            good[$target]=pass
        else
            good[$target]=fail
        fi
    fi
    if [ "${good[$target]}" != pass ]; then
        echo "bad $name: not shown, $target does not pass on the good inputs"
        missed=$((missed + 1))
        return
    fi
    if check "$target" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, $target passed"
        missed=$((missed + 1))
    elif grep '^FAIL' "$work/$name.txt" | grep -q -- "$says"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | grep -- "$says" | head -1 | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, $target did not fail with '$says'"
        missed=$((missed + 1))
    fi
}

# scan chains: a flop taken out of its chain, an inverted chain end, a report that no longer fits
python3 - "$netlist" "$work/bypassed.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
flops = re.finditer(r"SDF\w+ (\S+)\s+\((.*?)\);", text, flags=re.S)
pins = {}
for flop in flops:
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
    # idle spare flops have an open output
    if "QN" not in connections:
        continue
    pins[flop.group(1)] = (connections["SI"], connections["QN"], flop.start(2), flop.end(2))
by_input = {scan_in: name for name, (scan_in, _, _, _) in pins.items()}
for name, (scan_in, scan_out, _, _) in pins.items():
    follower = by_input.get(scan_out)
    if follower:
        break
else:
    sys.exit("no flop drives the next one directly")
_, _, start, end = pins[follower]
body = text[start:end].replace(f".SI({scan_out})", f".SI({scan_in})")
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
print(f"{follower} now follows the flop before {name}")
EOF
expect bypassed_flop check-scan "chains do not shift" CHECK_NETLIST="$work/bypassed.v"

sed 's/^ BUFx2_ASAP7_75t_L scan_out_buffer_0 / INVx1_ASAP7_75t_L scan_out_buffer_0 /' "$netlist" > "$work/inverted.v"
expect inverted_chain check-scan "1 of 8 chains" CHECK_NETLIST="$work/inverted.v"

awk '$1 == "chain" && $2 == "1:" {$3 += 1} {print}' "$chains" > "$work/stale_chains.rpt"
expect stale_report check-scan "the chains hold" CHECK_CHAINS="$work/stale_chains.rpt"

expect missing_netlist check-scan "no file" CHECK_NETLIST="$work/missing.v"

# four states: a control register left without its reset value
mkdir -p "$work/rtl"
sed '/^\s*axi_bready <= 1.b0;$/d' rtl/crummock_cc_write_back.sv > "$work/rtl/crummock_cc_write_back.sv"
python3 - "$work" <<'EOF'
import json
import sys
design = json.load(open("design.json"))
design["files"] = [f"{sys.argv[1]}/rtl/crummock_cc_write_back.sv" if path.endswith("_write_back.sv") else path
                   for path in design["files"]]
json.dump(design, open(f"{sys.argv[1]}/design.json", "w"), indent=2)
EOF
expect bready_without_reset check-fourstate "unknown control output" CHECK_DESIGN="$work/design.json"

# slvt: a third of the logic cells swapped to SLVT, a component lost
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
     inside && /_ASAP7_75t_L / && !/TAPCELL/ && ++count % 3 == 0 {sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
    "$placed" > "$work/slvt.def"
expect slvt_third check-slvt "limit 25%" CHECK_DEF="$work/slvt.def"

awk '/^COMPONENTS/ {inside = 1} inside && /_ASAP7_75t_L / && !dropped {dropped = 1; next} {print}' "$placed" > "$work/lost.def"
expect lost_component check-slvt "lists" CHECK_DEF="$work/lost.def"

# grid: M6 straps twice as wide
sed 's/ M6 416 + SHAPE STRIPE/ M6 832 + SHAPE STRIPE/' "$grid" > "$work/wide_m6.def"
expect wide_m6_straps check-grid-share "over 25% of the tracks on M6" CHECK_GRID_DEF="$work/wide_m6.def"

# the same straps where the flow's own measure would allow half the tracks
mkdir -p "$work/flow"
sed 's/> 25\.0/> 50.0/' flow/grid_share.tcl > "$work/flow/grid_share.tcl"
if cmp -s flow/grid_share.tcl "$work/flow/grid_share.tcl"; then
    echo "bad relaxed_flow_limit: not shown, no limit of 25.0 found in flow/grid_share.tcl"
    missed=$((missed + 1))
else
    expect relaxed_flow_limit check-grid-share "M6 over 25%" CHECK_GRID_DEF="$work/wide_m6.def" FLOW="$work/flow"
fi

# gds: a clean one passes, shapes above M7 fail
"${PYTHON_EXE:-python3}" - "$work" <<'EOF'
import sys
import klayout.db as kdb
cases = {"clean": [], "m8_in_subcell": [("strap", 80, 0)], "v7_label": [("crummock_cc", 75, 2)], "m9_pin": [("crummock_cc", 90, 251)]}
for name, extras in cases.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("crummock_cc")
    top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 5000, 544))
    top.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 5000, 18))
    for cell_name, layer, datatype in extras:
        cell = top
        if cell_name != top.name:
            cell = layout.create_cell(cell_name)
            top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(1000, 0))))
        if datatype == 2:
            cell.shapes(layout.layer(layer, datatype)).insert(kdb.Text("VDD", kdb.Trans(kdb.Vector(100, 100))))
        else:
            cell.shapes(layout.layer(layer, datatype)).insert(kdb.Box(0, 0, 1600, 1600))
    layout.write(f"{sys.argv[1]}/{name}.gds")
EOF
if check check-gds-layers CHECK_GDS="$work/clean.gds" > "$work/clean_gds.txt" 2>&1; then
    good[check-gds-layers]=pass
    echo "good clean_gds: $(grep '^PASS' "$work/clean_gds.txt" | cut -c1-160)"
else
    good[check-gds-layers]=fail
fi
expect m8_in_subcell check-gds-layers "M8 1" CHECK_GDS="$work/m8_in_subcell.gds"
expect v7_label check-gds-layers "V7 1" CHECK_GDS="$work/v7_label.gds"
expect m9_pin check-gds-layers "M9 1" CHECK_GDS="$work/m9_pin.gds"
expect missing_gds check-gds-layers "no file" CHECK_GDS="$work/missing.gds"

# macro views: a pin capacitance changed, a power table left in
mkdir -p "$work/views_capacitance" "$work/views_power"
cp "$views"/fake*.lib "$work/views_capacitance/"
cp "$views"/fake*.lib "$work/views_power/"
sed -i '0,/capacitance : 0.005;/s//capacitance : 0.006;/' "$work/views_capacitance/fakeram_256x64.lib"
cp "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM/fakeregfile_64x64.lib" "$work/views_power/"
expect view_capacitance check-macro-views "capacitance 0.006" CHECK_MACRO_VIEWS="$work/views_capacitance"
expect view_with_power check-macro-views "power groups or attributes remain" CHECK_MACRO_VIEWS="$work/views_power"

echo "checks_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
