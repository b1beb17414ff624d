#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
floorplan=${FLOORPLAN_DEF:-$results/floorplan.def}
macros=${MACROS_DEF:-$results/macros.def}
placed=${PLACED_DEF:-$results/global.def}
kit=${KIT_DIR:-build/kit}
sources=${SOURCES:-signoff/crummock_cc.sources.toml}
work=$results/floorplan_bad
rm -rf "$work"
mkdir -p "$work"

check() {
    python3 flow/check_floorplan.py --floorplan "$1" --macros "$2" --placed "$3" --kit "$4" --sources "$5"
}

# edit IN OUT PATTERN REPLACEMENT: the first match of a multi-line regular expression
edit() {
    python3 - "$@" <<'EOF'
import re
import sys
source, target, pattern, replacement = sys.argv[1:5]
text = open(source).read()
changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
if count != 1:
    sys.exit("no match for %s in %s" % (pattern, source))
open(target, "w").write(changed)
EOF
}

check "$floorplan" "$macros" "$placed" "$kit" "$sources" > "$work/good.txt"
caught=0
missed=0

# a case counts only where its check passes on the good inputs and fails, saying so, on the damaged one.
expect() {
    local name=$1 check_name=$2 says=$3
    shift 3
    if ! grep -q "^PASS $check_name:" "$work/good.txt"; then
        echo "bad $name: not shown, $check_name does not pass on the good inputs"
        missed=$((missed + 1))
        return
    fi
    if "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the check passed"
        missed=$((missed + 1))
    elif grep "^FAIL $check_name:" "$work/$name.txt" | grep -q -- "$says"; then
        echo "bad $name: caught, $(grep "^FAIL $check_name:" "$work/$name.txt" | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, $check_name did not fail with '$says'"
        missed=$((missed + 1))
    fi
}

# outline and utilization
edit "$floorplan" "$work/wide.def" '^DIEAREA .*$' 'DIEAREA ( 0 0 ) ( 300000 157680 ) ;'
expect wide_die aspect_ratio "1.903:1" check "$work/wide.def" "$macros" "$placed" "$kit" "$sources"

python3 - "$floorplan" "$work/sparse.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, body, tail = re.split(r"^(COMPONENTS \d+ ;.*?^END COMPONENTS)", text, maxsplit=1, flags=re.S | re.M)[0:3]
lines = body.splitlines(keepends=True)
kept = [line for index, line in enumerate(lines) if "_ASAP7_75t_" not in line or index % 2]
open(sys.argv[2], "w").write(head + "".join(kept) + tail)
EOF
expect half_the_cells utilization "outside" check "$work/sparse.def" "$macros" "$placed" "$kit" "$sources"

# macros
edit "$placed" "$work/intruder.def" '(fakeram_256x64 \+ FIXED \( )\d+ \d+' '\g<1>120096 60480'
expect macro_over_cells keepouts "keep-out" check "$floorplan" "$macros" "$work/intruder.def" "$kit" "$sources"

edit "$placed" "$work/turned.def" '(fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN ;' '\g<1>N ;'
expect turned_macro macro_orientation "not facing" check "$floorplan" "$macros" "$work/turned.def" "$kit" "$sources"

# pins
edit "$placed" "$work/pin.def" '(^\s*- sh_rd_valid \+ NET[\s\S]*?\+ PLACED \( \d+ )\d+' '\g<1>42'
expect shader_pin_south pin_sides "sh_rd_valid is on the south side" check "$floorplan" "$macros" "$work/pin.def" "$kit" "$sources"

# scan chains
edit "$placed" "$work/open_chain.def" ' \( \S+ SI \)' ''
expect open_chain scan_chains "stops after" check "$floorplan" "$macros" "$work/open_chain.def" "$kit" "$sources"

edit "$placed" "$work/sync_end.def" '(\( \S+\.stage1\S* QN \))' '\1 ( PIN scan_out[7] )'
expect synchronizer_at_port scan_chains "also feeds PIN/scan_out" check "$floorplan" "$macros" "$work/sync_end.def" "$kit" "$sources"

# spare cells: a group taken out, a tied input left floating, an output put to use
python3 - "$placed" "$work/no_group.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*- spare_g20_\S+ .*?;\n", "", text, flags=re.M | re.S)
open(sys.argv[2], "w").write(text)
EOF
expect spare_group_missing spare_cells "from the nearest spare group" check "$floorplan" "$macros" "$work/no_group.def" "$kit" "$sources"

edit "$placed" "$work/floating_spare.def" ' \( spare_g05_nand2_0 A \)' ''
expect spare_input_floating spare_cells "spare_g05_nand2_0/A is not tied" check "$floorplan" "$macros" "$work/floating_spare.def" "$kit" "$sources"

edit "$placed" "$work/used_spare.def" '(\( PIN sh_rd_valid \))' '\1 ( spare_g05_inv_0 Y )'
expect spare_output_used spare_cells "spare_g05_inv_0/Y drives" check "$floorplan" "$macros" "$work/used_spare.def" "$kit" "$sources"

# a spare flop put to use as a metal-only change would, on clk and driving the spare inverter of its group,
# which is then a register on no chain
python3 - "$placed" "$work/used_spare_flop.def" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
for pin in ("spare_g05_flop_0 CLK", "spare_g05_inv_0 A"):
    text, count = re.subn(r" \( %s \)" % pin, "", text, count=1)
    if count != 1:
        sys.exit("no %s in %s" % (pin, sys.argv[1]))
text, clocked = re.subn(r"^([ \t]*- clk \( PIN clk \))", r"\1 ( spare_g05_flop_0 CLK )", text, count=1, flags=re.M)
text, ended = re.subn(r"^END NETS", "    - used_spare_q ( spare_g05_flop_0 QN ) ( spare_g05_inv_0 A ) + USE SIGNAL ;\nEND NETS",
                      text, count=1, flags=re.M)
if clocked != 1 or ended != 1:
    sys.exit("no clk net or no end of the nets in %s" % sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
expect spare_flop_used scan_chains "in no chain (spare_g05_flop_0)" check "$floorplan" "$macros" "$work/used_spare_flop.def" "$kit" "$sources"

# layers
edit "$placed" "$work/high_strap.def" 'NEW M7 ' 'NEW M8 '
expect strap_on_m8 routing_layers "design uses M8" check "$floorplan" "$macros" "$work/high_strap.def" "$kit" "$sources"

mkdir -p "$work/kit"
cp "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef" "$work/kit/tech.lef"
expect nine_layer_kit routing_layers "still has" check "$floorplan" "$macros" "$placed" "$work/kit" "$sources"

# feed points: one off the array, one on the other net's strap beside its site, and a VSS point on a
# site that VDD already has
edit "$sources" "$work/sources.toml" '(\["M7", )\d+\.\d+' '\g<1>17.777'
expect feed_off_pitch feed_points "17.777" check "$floorplan" "$macros" "$placed" "$kit" "$work/sources.toml"

python3 - "$sources" "$work" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
first = re.search(r'^VDD = \[\s*\["M7", ([\d.]+), ([\d.]+)\],', text, re.M)
x, y = float(first.group(1)), float(first.group(2))
open(sys.argv[2] + "/other_strap.toml", "w").write(text[:first.start(1)] + "%.3f" % (x - 1.28) + text[first.end(1):])
shared = re.sub(r"^VSS = \[$", 'VSS = [\n    ["M7", %.3f, %.3f],' % (x - 1.28, y), text, count=1, flags=re.M)
open(sys.argv[2] + "/shared_site.toml", "w").write(shared)
EOF
expect feed_on_other_net feed_points "on no M7 strap of its net" check "$floorplan" "$macros" "$placed" "$kit" "$work/other_strap.toml"
expect shared_site feed_points "um apart, under 40" check "$floorplan" "$macros" "$placed" "$kit" "$work/shared_site.toml"

# an input that is missing
if check "$floorplan" "$macros" "$work/missing.def" "$kit" "$sources" > "$work/missing.txt" 2>&1; then
    echo "bad missing_input: missed, the check passed"
    missed=$((missed + 1))
else
    echo "bad missing_input: caught, $(grep '^FAIL' "$work/missing.txt" | head -1 | cut -c1-160)"
    caught=$((caught + 1))
fi

echo "check_floorplan_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
