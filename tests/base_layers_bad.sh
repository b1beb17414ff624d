#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/crummock_cc}
kit=${KIT_DIR:-build/kit}
gds=${BASE_BEFORE_GDS:-$results/final.gds}
layout=${BASE_BEFORE_DEF:-$results/final.def}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
work=build/checks/base_layers_bad
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# the unchanged layout on both sides first, so that a case's own settings override them
check() {
    local name=$1
    shift
    make --no-print-directory -f checks/checks.mk THREADS="$threads" KIT="$kit" \
        BASE_BEFORE_GDS="$gds" BASE_BEFORE_DEF="$layout" BASE_AFTER_GDS="$gds" BASE_AFTER_DEF="$layout" \
        BASE_LOG="$work/$name.log" base-layers "$@"
}

# a case is shown only where the unchanged layout and the metal-only change pass and the case fails with the
# expected words
good=
expect() {
    local name=$1 says=$2
    shift 2
    if [ "$good" != pass ]; then
        echo "bad $name: not shown, the metal-only change does not pass"
        missed=$((missed + 1))
        return
    fi
    if check "$name" "$@" > "$work/$name.txt" 2>&1; then
        echo "bad $name: missed, the check passed"
        missed=$((missed + 1))
    elif grep '^FAIL' "$work/$name.txt" | grep -q -- "$says"; then
        echo "bad $name: caught, $(grep '^FAIL' "$work/$name.txt" | grep -- "$says" | head -1 | cut -c1-200)"
        caught=$((caught + 1))
    else
        echo "bad $name: missed, the check did not fail with '$says'"
        missed=$((missed + 1))
    fi
}

# a line that the masks table in a case's log must hold
table() {
    local name=$1 says=$2
    if grep -q -- "$says" "$work/$name.log"; then
        echo "table $name: $(grep -- "$says" "$work/$name.log" | head -1 | cut -c1-200)"
    else
        echo "table $name: missed, no '$says' in $work/$name.log"
        missed=$((missed + 1))
    fi
}

# the cell to move and to resize: a placed INVx1 whose name needs no escape in the DEF
cell=$(awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {exit}
    inside && $3 == "INVx1_ASAP7_75t_L" && $2 !~ /\\/ && / PLACED / {print $2; exit}' "$layout")
if [ -z "$cell" ]; then
    echo "base_layers_bad: no placed INVx1_ASAP7_75t_L in $layout"
    exit 1
fi
echo "base_layers_bad: $cell is moved and resized"

# def: one net rerouted, the cell one site to the right, the cell as INVx2, one filler left out, a pin moved, a
# VDD strap two tracks to the right and once with a point cut short, a row one site shorter, and the first
# blockage or the whole section left out
"$python" - "$layout" "$work" "$cell" <<'EOF'
import re
import sys
source, work, cell = sys.argv[1:]
text = open(source).read()


def write(name, start, end, replacement):
    open(f"{work}/{name}.def", "w").write(text[:start] + replacement + text[end:])


nets = text.index("\nNETS ")
route = re.compile(r"^(\s*\+ ROUTED M2 \( (\d+) (\d+) \).*?)\s*$", re.M).search(text, nets)
x, y = int(route.group(2)), int(route.group(3))
detour = f"{route.group(1)}\n      NEW M3 ( {x} {y} ) ( {x} {y + 1440} )"
open(f"{work}/metal_only.def", "w").write(text[:route.start()] + detour + text[route.end():])

component = re.compile(rf"^    - {re.escape(cell)} INVx1_ASAP7_75t_L .*?\+ PLACED \( (\d+) (\d+) \) (\w+) ;$", re.M).search(text)
start, end = component.span()
moved = component.group(0).replace(f"( {component.group(1)} {component.group(2)} )",
                                   f"( {int(component.group(1)) + 54} {component.group(2)} )")
open(f"{work}/moved.def", "w").write(text[:start] + moved + text[end:])
resized = component.group(0).replace(" INVx1_ASAP7_75t_L ", " INVx2_ASAP7_75t_L ")
open(f"{work}/resized.def", "w").write(text[:start] + resized + text[end:])

filler = re.compile(r"^    - \S+ FILLER_ASAP7_75t_L .*\n", re.M).search(text)
declared = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
lost = text[:declared.start()] + f"COMPONENTS {int(declared.group(1)) - 1} ;" + text[declared.end():filler.start()]
open(f"{work}/lost_filler.def", "w").write(lost + text[filler.end():])
print(f"def: net rerouted at ({x} {y}), {cell} at ({component.group(1)} {component.group(2)}), "
      f"filler {filler.group(0).split()[1]} left out")

pins = text.index("\nPINS ")
place = re.compile(r"^\s+\+ PLACED \( (\d+) (\d+) \) (\w+) ;$", re.M).search(text, pins)
pin = re.findall(r"^    - (\S+) \+ NET ", text[pins:place.start()], re.M)[-1]
write("moved_pin", place.start(2), place.end(2), str(int(place.group(2)) + 192))
print(f"def: pin {pin} from ({place.group(1)} {place.group(2)}) moved up by 192")

supply = text.index("\nSPECIALNETS ")
ground = text.index("\n    - VSS ", supply)
strap = re.compile(r"^      NEW M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)$", re.M).search(text, supply, ground)
strap_x, bottom, upper = int(strap.group(1)), strap.group(2), strap.group(4)
moved = strap.group(0).replace(f"( {strap_x} ", f"( {strap_x + 128} ")
write("changed_strap", strap.start(), strap.end(), moved)
write("unreadable_strap", strap.start(), strap.end(), strap.group(0).replace(f"( {strap_x} {bottom} )", f"( {strap_x} )"))
open(f"{work}/strap.txt", "w").write(f"{strap_x} {bottom} {upper} 128\n")
print(f"def: VDD strap on M7 at x {strap_x} moved right by 128")

row = re.compile(r"^ROW (\S+) \S+ -?\d+ -?\d+ \w+ DO (\d+) ", re.M).search(text)
write("changed_row", row.start(2), row.end(2), str(int(row.group(2)) - 1))
print(f"def: row {row.group(1)} of {row.group(2)} sites one site shorter")

section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.M | re.S)
if section:
    blockage = re.search(r"^    - .*?;\n", section.group(2), re.M | re.S)
    start, end = section.start(2) + blockage.start(), section.start(2) + blockage.end()
    header = f"BLOCKAGES {int(section.group(1)) - 1} ;\n"
    write("removed_blockage", section.start(), end, header + text[section.start(2):start])
    write("missing_section", section.start(), section.end(), "")
    print(f"def: blockage '{blockage.group(0).strip()}' left out, and once the whole section")
else:
    print("def: no BLOCKAGES section, so no blockage can be left out")
EOF

# gds, edited with klayout: a wire and a via added, the cell moved and resized, an active shape and an M8
# shape drawn in the top cell
"$python" - "$gds" "$work" "$cell" <<'EOF'
import sys
import klayout.db as kdb
source, work, cell_name = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
site = int(round(0.054 / layout.dbu))
instance = next(instance for instance in top.each_inst() if instance.property(1) == cell_name)
origin = instance.trans
print(f"gds: {cell_name} {instance.cell.name} at {instance.dcplx_trans}")


def write(name, *changes):
    undo = [change() for change in changes]
    layout.write(f"{work}/{name}.gds")
    for step in undo:
        step()


def shape(layer, datatype, box):
    def change():
        added = top.shapes(layout.layer(layer, datatype)).insert(box)
        return lambda: top.shapes(layout.layer(layer, datatype)).erase(added)
    return change


def via(x, y):
    def change():
        added = top.insert(kdb.CellInstArray(layout.cell("VIA_VIA23").cell_index(), kdb.Trans(x, y)))
        return lambda: top.erase(added)
    return change


def move():
    instance.trans = kdb.Trans(origin.rot, origin.is_mirror(), origin.disp + kdb.Vector(site, 0))

    def back():
        instance.trans = origin
    return back


def resize():
    cell_index = instance.cell_index
    instance.cell_index = layout.cell("INVx2_ASAP7_75t_L").cell_index()

    def back():
        instance.cell_index = cell_index
    return back


# the VDD strap that the def moves, as the M7 path that carries its net name
def strap():
    strap_x, bottom, upper, shift = (int(value) for value in open(f"{work}/strap.txt").read().split())
    scale = int(round(0.001 / layout.dbu))
    shapes = top.shapes(layout.layer(70, 0))
    found = [item for item in shapes.each() if item.is_path() and item.property(1) == "VDD"
             and {(point.x, point.y) for point in item.path.each_point()}
             == {(strap_x * scale, bottom * scale), (strap_x * scale, upper * scale)}]
    if len(found) != 1:
        sys.exit(f"gds: {len(found)} VDD paths on 70/0 at x {strap_x}, not one")
    original, properties = found[0].path, found[0].prop_id
    shapes.erase(found[0])
    added = shapes.insert(original.moved(shift * scale, 0), properties)

    def back():
        shapes.erase(added)
        shapes.insert(original, properties)
    return back


x, y = origin.disp.x, origin.disp.y
write("metal_only", shape(30, 0, kdb.Box(x, y, x + 72, y + 5760)), via(x + 36, y + 36))
write("moved", move)
write("resized", resize)
write("base_shape", shape(11, 0, kdb.Box(x, y, x + 216, y + 216)))
write("unknown_layer", shape(80, 0, kdb.Box(x, y, x + 1600, y + 1600)))
write("changed_strap", strap)

# last, since the drawn M7 is not put back
layout.clear_layer(layout.layer(70, 0))
layout.write(f"{work}/lost_mask.gds")
EOF

good=pass
if check unchanged > "$work/unchanged.txt" 2>&1; then
    echo "good unchanged: $(grep '^PASS' "$work/unchanged.txt" | cut -c1-200)"
    table unchanged '^masks changed: 0 of 13, none$'
else
    good=fail
    echo "good unchanged: the check fails on the layout against itself, see $work/unchanged.log"
    missed=$((missed + 1))
fi
if check metal_only BASE_AFTER_GDS="$work/metal_only.gds" BASE_AFTER_DEF="$work/metal_only.def" \
    > "$work/metal_only.txt" 2>&1; then
    echo "good metal_only: $(grep '^PASS' "$work/metal_only.txt" | cut -c1-200)"
    table metal_only '^masks changed: .*M3.*V2'
    table metal_only '^new shapes: .*on the top masks M6 none, M7 none$'
else
    good=fail
    echo "good metal_only: the check fails on a change of routing alone, see $work/metal_only.log"
    missed=$((missed + 1))
fi

# each part alone: the bad layout in the GDS with the good DEF, then the other way round
expect moved_gds "base_layers: base layers differ: [^;]*; gds instances differ: 1 moved (" \
    BASE_AFTER_GDS="$work/moved.gds"
expect moved_def "base_layers: def components differ: 1 moved (" BASE_AFTER_DEF="$work/moved.def"
expect resized_gds "base_layers: base layers differ: [^;]*; gds instances differ: 1 master changed (" \
    BASE_AFTER_GDS="$work/resized.gds"
expect resized_def "base_layers: def components differ: 1 master changed (" BASE_AFTER_DEF="$work/resized.def"
expect base_shape "base_layers: base layers differ: 11/0 Active (" BASE_AFTER_GDS="$work/base_shape.gds"
expect unknown_layer "layers in neither list: 80/0" BASE_AFTER_GDS="$work/unknown_layer.gds"
expect lost_filler "base_layers: def components differ: 1 removed (" BASE_AFTER_DEF="$work/lost_filler.def"
expect missing_gds "no file" BASE_AFTER_GDS="$work/missing.gds"

# pins, supply wiring, rows and blockages, and a routing mask that can't be compared
expect moved_pin "base_layers: def pins differ, 1 moved: " BASE_AFTER_DEF="$work/moved_pin.def"
expect changed_strap "base_layers: def special nets differ, 1 lost, 1 gained: VDD lost ROUTED M7 " \
    BASE_AFTER_GDS="$work/changed_strap.gds" BASE_AFTER_DEF="$work/changed_strap.def"
table changed_strap '^masks changed: 1 of 13, M7$'
table changed_strap '^new shapes: M7; on the top masks M6 none, M7 [1-9][0-9]* ('
expect unreadable_strap "can't be read as a special net: a point where '( [0-9]* )' stands" \
    BASE_AFTER_DEF="$work/unreadable_strap.def"
expect changed_row "base_layers: def rows differ, 1 changed: " BASE_AFTER_DEF="$work/changed_row.def"
if [ -f "$work/removed_blockage.def" ]; then
    expect removed_blockage "base_layers: def blockages differ, 1 removed: " BASE_AFTER_DEF="$work/removed_blockage.def"
    expect missing_section "base_layers: def BLOCKAGES section missing from $work/missing_section.def" \
        BASE_AFTER_DEF="$work/missing_section.def"
else
    echo "bad removed_blockage, missing_section: not made, the layout has no blockage"
fi
expect lost_mask "base_layers: mask M7 can't be compared: [0-9]* drawn shapes before and 0 after" \
    BASE_AFTER_GDS="$work/lost_mask.gds"

echo "base_layers_bad: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
