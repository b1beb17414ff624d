#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
handoff=${HANDOFF:-$results/handoff}
signoff=${HANDOFF_SIGNOFF_crummock_cc:-build/signoff/crummock_cc/report.json}
signoff_1g=${HANDOFF_SIGNOFF_crummock_cc_1g:-build/signoff/crummock_cc_1g/report.json}
threads=${THREADS:-3}
work=build/checks/handoff_bad
rm -rf "$work"
mkdir -p "$work"

caught=0
passed=0
missed=0

# the grade whose models, constraints and sign-off run the cases take
grade=crummock_cc
grade_signoff=$signoff

check() {
    local target=$1
    shift
    make --no-print-directory -f checks/checks.mk THREADS="$threads" HANDOFF="$handoff" HANDOFF_GRADE="$grade" \
        HANDOFF_SIGNOFF="$grade_signoff" CHECK_GDS="$handoff/crummock_cc.gds" \
        "$target" "$@"
}

# a case is shown only where its check passes on the good hand-off of the grade and fails with the expected
# words
declare -A good
expect() {
    local name=$1 target=$2 says=$3
    shift 3
    if [ -z "${good[$grade/$target]:-}" ]; then
        if check "$target" > "$work/good_${grade}_$target.txt" 2>&1; then
            good[$grade/$target]=pass
            echo "good $target ($grade): $(grep '^PASS' "$work/good_${grade}_$target.txt" | tail -1 | cut -c1-160)"
        else
            good[$grade/$target]=fail
        fi
    fi
    if [ "${good[$grade/$target]}" != pass ]; then
        echo "bad $name: not shown, $target does not pass on the good hand-off of $grade"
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

# a case that the check must take
accept() {
    local name=$1 target=$2
    shift 2
    if check "$target" "$@" > "$work/$name.txt" 2>&1; then
        echo "good $name: passed, $(grep '^PASS' "$work/$name.txt" | tail -1 | cut -c1-160)"
        passed=$((passed + 1))
    else
        echo "good $name: refused, $(grep '^FAIL' "$work/$name.txt" | head -1 | cut -c1-160)"
        missed=$((missed + 1))
    fi
}

scale_caps() {
    python3 - "$@" <<'EOF'
import sys
section = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * float(sys.argv[3]):.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
EOF
}

# layout: one shape on M8
"${PYTHON_EXE:-python3}" - "$work/m8_shape.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("crummock_cc")
top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 20000, 2176))
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 6400, 6400))
layout.write(sys.argv[1])
EOF
expect m8_shape check-gds-layers "M8 1" CHECK_GDS="$work/m8_shape.gds"

# abstract: one pin moved off the edge under the obstruction, one moved by half a track, one pin on M8, one
# pin left out
python3 - "$handoff/crummock_cc.lef" "$work" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pin = re.search(r"  PIN sh_rd_valid\n.*?  END sh_rd_valid\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
low_x, low_y, high_x, high_y = (float(value) for value in rect.groups())
for name, dx, dy in (("buried_pin", 0, -4), ("off_track", 0.024, 0)):
    moved = pin.replace(rect.group(0), f"RECT  {low_x + dx:.3f} {low_y + dy:.3f} {high_x + dx:.3f} {high_y + dy:.3f} ;")
    open(f"{sys.argv[2]}/{name}.lef", "w").write(text.replace(pin, moved))
block = re.search(r"  PIN axi_arvalid\n.*?  END axi_arvalid\n", text, re.S).group(0)
open(f"{sys.argv[2]}/m8_pin.lef", "w").write(text.replace(block, block.replace("LAYER M5 ;", "LAYER M8 ;")))
open(f"{sys.argv[2]}/lost_pin.lef", "w").write(text.replace(block, ""))
EOF
expect buried_pin check-handoff-lef "no access" HANDOFF_LEF="$work/buried_pin.lef"
expect off_track check-handoff-lef "routing failed" HANDOFF_LEF="$work/off_track.lef"
expect m8_pin check-handoff-lef "lacks: M8" HANDOFF_LEF="$work/m8_pin.lef"
expect lost_pin check-handoff-lef "without a pin: axi_arvalid" HANDOFF_LEF="$work/lost_pin.lef"
expect missing_lef check-handoff-lef "no file" HANDOFF_LEF="$work/missing.lef"

# timing models: the placed area left in, the slow model handed over as the fast one, as it is and under the
# fast model's library name
sed 's/^\(    area : \)[0-9.]*;/\122720.365;/' "$handoff/crummock_cc_slow.lib" > "$work/placed_area.lib"
expect placed_area check-handoff-models "not the die's" HANDOFF_SLOW_LIB="$work/placed_area.lib"
expect slow_as_fast check-handoff-models "not the fast model" HANDOFF_FAST_LIB="$handoff/crummock_cc_slow.lib"
sed 's/^library (crummock_cc_slow)/library (crummock_cc_fast)/' "$handoff/crummock_cc_slow.lib" > "$work/slow_renamed.lib"
expect slow_renamed_as_fast check-handoff-models "in the fast model" HANDOFF_FAST_LIB="$work/slow_renamed.lib"
expect missing_model check-handoff-models "no file" HANDOFF_FAST_LIB="$work/missing.lib"

# constraints: the functional file itself, an output left without its budget, a reference pin and a port
# that are not in the netlist; then the sign-off figures held to 0 ps, no sign-off report, and a sign-off
# run of another layout
# The hand-off SPEF is sign-off's own extraction, so the figures agree to within a fraction of a ps, and
# only a tolerance of 0 shows the bound failing.
expect functional_sdc check-handoff-timing "no SDC command" HANDOFF_SLOW_SDC=constraints/crummock_cc.func.sdc
expect shift_sdc check-handoff-timing "no SDC command" \
    HANDOFF_SHIFT_SDC="constraints/crummock_cc.shift.sdc $handoff/crummock_cc_shift_fast.sdc"
grep -v '^set_output_delay .*get_ports {sh_ret_valid}' "$handoff/crummock_cc_slow.sdc" > "$work/lost_budget.sdc"
expect lost_budget check-handoff-timing "check_setup" HANDOFF_SLOW_SDC="$work/lost_budget.sdc"
sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_core.no_such_register\/CLK}]/' \
    "$handoff/crummock_cc_slow.sdc" > "$work/unknown_pin.sdc"
expect unknown_pin check-handoff-timing "unknown_pin.sdc line" HANDOFF_SLOW_SDC="$work/unknown_pin.sdc"
{ cat "$handoff/crummock_cc_fast.sdc"; echo 'set_load -pin_load 10.0000 [get_ports {no_such_port}]'; } \
    > "$work/unmatched_port.sdc"
expect unmatched_port check-handoff-timing "port 'no_such_port' not found" HANDOFF_FAST_SDC="$work/unmatched_port.sdc"
expect tight_tolerance check-handoff-timing "over 0 ps" HANDOFF_TOLERANCE_PS=0

# netlist: a spare flop's clock cut, and a spare flop's output on logic while its clock stays tied
sed 's/\(spare_g00_flop_0 (\.CLK(\)[^)]*)/\1)/' "$handoff/crummock_cc.v" > "$work/spare_unclocked.v"
expect spare_unclocked check-handoff-timing "unclocked register spare_g00_flop_0/CLK, CLK is open" \
    HANDOFF_NETLIST="$work/spare_unclocked.v"
sed -e 's/^\( *wire spare_g00_low_0;\)$/\1\n wire spare_g00_flop_0_qn;/' \
    -e 's/\(spare_g00_flop_0 (\)/\1.QN(spare_g00_flop_0_qn),\n    /' \
    -e 's/\(spare_g00_inv_0 (\.A(\)spare_g00_low_0)/\1spare_g00_flop_0_qn)/' \
    "$handoff/crummock_cc.v" > "$work/spare_output_used.v"
expect spare_output_used check-handoff-timing "unclocked register spare_g00_flop_0/CLK, QN drives spare_g00_flop_0_qn" \
    HANDOFF_NETLIST="$work/spare_output_used.v"

# parasitics: hand-off capacitances halved, which time the block faster than sign-off
scale_caps "$handoff/crummock_cc.spef" "$work/light.spef" 0.5
expect light_parasitics check-handoff-timing "hand-off parasitics.*over 5 ps" HANDOFF_SPEF="$work/light.spef"

# The sign-off run's own parasitics with 30% more capacitance time the block slower than sign-off. The
# one-sided bound takes them and the two-sided one, the default, must not.
scale_caps "$(dirname "$signoff")/parasitics/SS.spef" "$work/heavy.spef" 1.3
accept heavy_parasitics_slower check-handoff-timing HANDOFF_SPEF="$work/heavy.spef" HANDOFF_BOUND=slower
expect heavy_parasitics check-handoff-timing "hand-off parasitics.*over 5 ps either way" HANDOFF_SPEF="$work/heavy.spef"
expect missing_report check-handoff-timing "no file" HANDOFF_SIGNOFF="$work/missing.json"

# the final DEF with one component moved, so that the case needs no other stage of the build
python3 - "$results/final.def" "$work/other_layout.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
moved = re.sub(r"(\+ PLACED \( )(\d+)", lambda found: f"{found.group(1)}{int(found.group(2)) + 54}", text, count=1)
open(sys.argv[2], "w").write(moved)
EOF
expect other_layout check-handoff-timing "did not read" HANDOFF_LAYOUT_DEF="$work/other_layout.def"

# the 1.0 GHz grade: its checks on the 900 MHz models, constraints and sign-off run, each handed in as the
# 1.0 GHz one, and on a 900 MHz model renamed as the 1.0 GHz one
grade=crummock_cc_1g
grade_signoff=$signoff_1g
expect model_900_as_1g check-handoff-models "not the slow model of grade crummock_cc_1g" \
    HANDOFF_SLOW_LIB="$handoff/crummock_cc_slow.lib"
sed 's/^library (crummock_cc_fast)/library (crummock_cc_1g_fast)/' "$handoff/crummock_cc_fast.lib" > "$work/fast_900_renamed.lib"
expect model_900_renamed_as_1g check-handoff-models "written for a clk period of 1111 ps" \
    HANDOFF_FAST_LIB="$work/fast_900_renamed.lib"
expect slow_sdc_900_as_1g check-handoff-timing "the crummock_cc grade's" HANDOFF_SLOW_SDC="$handoff/crummock_cc_slow.sdc"
expect fast_sdc_900_as_1g check-handoff-timing "the crummock_cc grade's" HANDOFF_FAST_SDC="$handoff/crummock_cc_fast.sdc"
expect signoff_900_as_1g check-handoff-timing "not of grade crummock_cc_1g" HANDOFF_SIGNOFF="$signoff"
expect tight_tolerance_1g check-handoff-timing "over 0 ps" HANDOFF_TOLERANCE_PS=0

echo "handoff_bad: $caught caught, $passed good passed, $missed missed"
[ "$missed" -eq 0 ]
