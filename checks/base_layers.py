#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# A metal-only change may redraw M1 to M7 and V1 to V6. The router draws no M1 wire or patch in this flow,
# but every VIA12 on a cell pin brings an M1 landing and the power rails are M1 followpins, so the top
# level's M1 may change. The cells' own M1 is held by the comparison of the masters.
ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6")

# Wells, fins, active, gates, gate cuts, implants and threshold markers form the devices, LIG, LISD and V0
# are the cells' middle-of-line, and the rest mark the cell, SRAM and die outlines. None of them may change.
BASE = ("well", "fin", "Active", "Gate", "Dummy", "GCut", "Nselect", "Pselect", "SDT", "SLVT", "LVT", "SRAMVT",
        "SRAMDRC", "P_SUB", "LIG", "LISD", "V0", "BOUNDARY", "TEXT", "DIEAREA")

PURPOSES = {"drawing", "pin", "PIN", "label", "net", "blockage"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KINDS = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")))


def fail(message):
    print(f"FAIL base_layers: {message}")
    sys.exit(1)


def kind(master):
    for name, pattern in KINDS:
        if pattern.match(master):
            return name
    return "cell" if STANDARD_CELL.match(master) else "macro"


def by_kind(masters):
    counts = collections.Counter(kind(master) for master in masters)
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


parser = argparse.ArgumentParser()
parser.add_argument("--before-gds", required=True)
parser.add_argument("--after-gds", required=True)
parser.add_argument("--before-def", required=True)
parser.add_argument("--after-def", required=True)
parser.add_argument("--layer-properties", required=True, help="the kit's .lyp, which names the GDS layers")
parser.add_argument("--layer-map", required=True, help="the kit's .lyt, whose DEF layer map names the die area")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--examples", type=int, default=10, help="differences listed in each category")
args = parser.parse_args()
started = time.time()

paths = (args.before_gds, args.after_gds, args.before_def, args.after_def, args.layer_properties, args.layer_map)
for path in paths:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# gds layer numbers by name, and the datatypes that are drawn
numbers = collections.defaultdict(set)
drawn = collections.defaultdict(set)
try:
    for properties in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*$", properties.findtext("name") or "")
        if not match:
            continue
        words = match.group(3).split()
        purpose = words.pop() if len(words) > 1 and words[-1] in PURPOSES else "drawing"
        numbers[" ".join(words)].add(int(match.group(1)))
        if purpose == "drawing":
            drawn[int(match.group(1))].add(int(match.group(2)))
except ElementTree.ParseError as error:
    fail(f"{args.layer_properties} can't be read: {error}")
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(args.layer_map).read()):
    numbers[name.split(".")[0]].add(int(number))
    if "." not in name:
        drawn[int(number)].add(int(datatype))

missing = [name for name in BASE + ROUTING if name not in numbers]
if missing:
    fail(f"{args.layer_properties} and {args.layer_map} give no layer number for {', '.join(missing)}")
layer_class = {}
layer_name = {}
for group, names in (("base", BASE), ("routing", ROUTING)):
    for name in names:
        for number in numbers[name]:
            if layer_class.get(number, group) != group:
                fail(f"layer {number} ({layer_name[number]}, {name}) is both a base and a routing layer")
            layer_class[number] = group
            layer_name.setdefault(number, name)
mask_keys = {name: sorted((number, datatype) for number in numbers[name] for datatype in drawn[number])
             for name in ROUTING}
undrawn = [name for name, keys in mask_keys.items() if not keys]
if undrawn:
    fail(f"{args.layer_properties} and {args.layer_map} give no drawing datatype for {', '.join(undrawn)}")


# gds
def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


before = read_gds(args.before_gds)
after = read_gds(args.after_gds)
top_before, top_after = before.top_cell(), after.top_cell()
if top_before.name != top_after.name:
    fail(f"top cell {top_before.name} before and {top_after.name} after")
if before.dbu != after.dbu:
    fail(f"database unit {before.dbu} um before and {after.dbu} um after")
dbu = before.dbu
print(f"gds: {args.before_gds} and {args.after_gds}, top cell {top_before.name}, "
      f"read in {time.time() - started:.0f} s")


def drawn_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


layers_before, layers_after = drawn_layers(before), drawn_layers(after)
present = sorted(set(layers_before) | set(layers_after))
unknown = [f"{layer}/{datatype}" for layer, datatype in present if layer not in layer_class]
if unknown:
    fail(f"shapes on layers in neither list: {', '.join(unknown)}")


# Only the router's vias are drawn on routing layers alone. Every other cell, an empty macro included, is a
# placed instance that must stay.
def split_cells(layout, layers):
    routing, placed = set(), set()
    for cell in layout.each_cell():
        used = [key for key, index in layers.items() if not cell.shapes(index).is_empty()]
        if used and not cell.child_cells() and all(layer_class[layer] == "routing" for layer, _ in used):
            routing.add(cell.name)
        else:
            placed.add(cell.name)
    return routing, placed


routing_before, placed_before = split_cells(before, layers_before)
routing_after, placed_after = split_cells(after, layers_after)
vias = (routing_before | routing_after) - placed_before - placed_after

# flat counts, from each cell's own shapes and the number of its placements
def placements(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if counts[cell_index]:
            for instance in layout.cell(cell_index).each_inst():
                counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


def flat_counts(layout, layers, counts, key):
    index = layers.get(key)
    shapes = labels = 0
    if index is not None:
        for cell_index, placed in counts.items():
            own = layout.cell(cell_index).shapes(index)
            texts = sum(1 for _ in own.each(kdb.Shapes.STexts))
            shapes += placed * (own.size() - texts)
            labels += placed * texts
    return shapes, labels


def top_labels(layout, layers, key):
    index = layers.get(key)
    if index is None:
        return collections.Counter()
    return collections.Counter(shape.text.to_s() for shape in layout.top_cell().shapes(index).each(kdb.Shapes.STexts))


# Base layers are compared flat through the deep shape store, which keeps the cells' hierarchy, so that an
# unchanged layer takes seconds. Labels are not polygons: those of the top cell are compared here, those in
# the cells with the masters and their placements below. The pin and label purposes of the routing layers are
# compared in the same way, but only reported.
store = kdb.DeepShapeStore()
store.threads = args.threads
counts_before, counts_after = placements(before), placements(after)
problems = []
base_shapes = 0
base_changed = []
routing_shapes = [0, 0]
drawn_keys = {key: name for name, keys in mask_keys.items() for key in keys}
purposes_changed = collections.defaultdict(list)


def flat_region(layout, layers, key):
    index = layers.get(key)
    return kdb.Region() if index is None else kdb.Region(layout.top_cell().begin_shapes_rec(index), store)


for key in present:
    layer = key[0]
    group = layer_class[layer]
    shapes_before, labels_before = flat_counts(before, layers_before, counts_before, key)
    shapes_after, labels_after = flat_counts(after, layers_after, counts_after, key)
    line = f"gds {layer}/{key[1]} {layer_name[layer]}, {group}: {shapes_before} shapes before, {shapes_after} after"
    if labels_before or labels_after:
        line += f", {labels_before} labels before, {labels_after} after"
    if group == "routing":
        routing_shapes[0] += shapes_before
        routing_shapes[1] += shapes_after
    if key in drawn_keys:
        print(line)
        continue
    if group == "base":
        base_shapes += shapes_before
    difference = flat_region(before, layers_before, key) ^ flat_region(after, layers_after, key)
    same_shapes = difference.is_empty()
    xor_shapes, xor_area = (0, 0.0) if same_shapes else (difference.count(), difference.area() * dbu * dbu)
    line += f", xor {xor_shapes} shapes, {xor_area:.4f} um2"
    same_labels = top_labels(before, layers_before, key) == top_labels(after, layers_after, key)
    if not same_labels:
        line += ", top cell labels differ"
    if not same_shapes or not same_labels or shapes_before != shapes_after or labels_before != labels_after:
        if group == "base":
            base_changed.append(f"{layer}/{key[1]} {layer_name[layer]}")
        else:
            purposes_changed[layer_name[layer]].append(f"{layer}/{key[1]}")
    print(line)
if base_changed:
    problems.append(f"base layers differ: {', '.join(base_changed)}")
if base_shapes == 0:
    problems.append(f"no shape on any base layer in {args.before_gds}")
print(f"gds: layers compared in {time.time() - started:.0f} s")


# routing masks
# Each mask's drawn shapes are XORed flat. A changed mask is allowed and only priced here, but a mask that
# can't be compared fails, so that the table is never short of a row.
def mask_region(layout, layers, keys):
    regions = [flat_region(layout, layers, key) for key in keys if key in layers]
    if not regions:
        return kdb.Region()
    region = regions[0]
    for other in regions[1:]:
        region = region + other
    return region


def polygons(region):
    return (0, 0.0) if region.is_empty() else (region.count(), region.area() * dbu * dbu)


masks_started = time.time()
mask_rows = []
changed_masks = []
added_by_mask = {}
for mask in ROUTING:
    keys = mask_keys[mask]
    shapes_before = sum(flat_counts(before, layers_before, counts_before, key)[0] for key in keys)
    shapes_after = sum(flat_counts(after, layers_after, counts_after, key)[0] for key in keys)
    row = [mask, " ".join(f"{layer}/{datatype}" for layer, datatype in keys), shapes_before, shapes_after]
    if shapes_before == 0 or shapes_after == 0:
        problems.append(f"mask {mask} can't be compared: {shapes_before} drawn shapes before and {shapes_after} after")
        mask_rows.append(row + ["n/a"] * 5)
        continue
    try:
        region_after = mask_region(after, layers_after, keys)
        difference = mask_region(before, layers_before, keys) ^ region_after
        added = kdb.Region() if difference.is_empty() else difference & region_after
        removed = kdb.Region() if difference.is_empty() else difference - added
        added_count, added_area = polygons(added)
        removed_count, removed_area = polygons(removed)
    except RuntimeError as error:
        problems.append(f"mask {mask} can't be compared: {error}")
        mask_rows.append(row + ["n/a"] * 5)
        continue
    changed = added_count > 0 or removed_count > 0
    if changed:
        changed_masks.append(mask)
    if added_count:
        added_by_mask[mask] = (added_count, added_area)
    mask_rows.append(row + ["yes" if changed else "no", added_count, f"{added_area:.4f}", removed_count,
                            f"{removed_area:.4f}"])

print("masks changed, drawn shapes XORed flat, areas in um2:")
heading = ["mask", "gds", "shapes before", "shapes after", "changed", "added", "added area", "removed",
           "removed area", "pins and labels"]
for row in mask_rows:
    row.append(f"differ on {' '.join(purposes_changed[row[0]])}" if purposes_changed[row[0]] else "same")
widths = [max(len(str(row[column])) for row in [heading] + mask_rows) for column in range(len(heading))]
for row in [heading] + mask_rows:
    print("    " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
masks_line = ", ".join(changed_masks) if changed_masks else "none"
print(f"masks changed: {len(changed_masks)} of {len(ROUTING)}, {masks_line}")
upper = ", ".join(f"{mask} {added_by_mask[mask][0]} ({added_by_mask[mask][1]:.4f} um2)" if mask in added_by_mask
                  else f"{mask} none" for mask in ("M6", "M7"))
print(f"new shapes: {', '.join(added_by_mask) if added_by_mask else 'none'}; on the top masks {upper}")
print(f"gds: masks compared in {time.time() - masks_started:.0f} s")


# placed instances of the top cell
# An entry is (master, orientation, location, status), with an array's steps as its status in the GDS.
CATEGORIES = ("moved", "turned", "master changed", "status changed", "removed", "added")


def placed(layout):
    keys = collections.Counter()
    names = collections.defaultdict(list)
    for instance in layout.top_cell().each_inst():
        if instance.cell.name in vias:
            continue
        transformation = instance.cplx_trans
        location = f"({round(transformation.disp.x * dbu, 6)} {round(transformation.disp.y * dbu, 6)})"
        steps = f"array {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        key = (instance.cell.name, transformation.to_s().rsplit(" ", 1)[0], location, steps)
        keys[key] += 1
        names[key].append(instance.property(1))
    return keys, names


def by_name(keys, names):
    entries = {}
    unnamed = 0
    for key, count in keys.items():
        for name in names[key][:count]:
            if name is None or name in entries:
                unnamed += 1
                name = f"<unnamed {unnamed}>"
            entries[name] = key
    return entries


def describe(entry):
    return " ".join(field for field in entry if field)


def categorize(old, new):
    categories = {category: [] for category in CATEGORIES}
    for name in sorted(set(old) & set(new)):
        first, second = old[name], new[name]
        if first[0] != second[0]:
            category = "master changed"
        elif first[1] != second[1]:
            category = "turned"
        elif first[2] != second[2]:
            category = "moved"
        else:
            category = "status changed"
        categories[category].append((first[0], f"{name}: {describe(first)} -> {describe(second)}"))
    for category, side, other in (("removed", old, new), ("added", new, old)):
        for name in sorted(set(side) - set(other)):
            categories[category].append((side[name][0], f"{name}: {describe(side[name])}"))
    return categories


def report(prefix, categories):
    print(f"{prefix}: " + ", ".join(f"{len(categories[category])} {category}" for category in CATEGORIES))
    for category in CATEGORIES:
        entries = categories[category]
        if entries:
            print(f"{prefix} {category}: {by_kind(master for master, _ in entries)}")
            for _, text in entries[:args.examples]:
                print(f"    {text}")
    return ", ".join(f"{len(categories[category])} {category}" for category in CATEGORIES if categories[category])


keys_before, names_before = placed(before)
keys_after, names_after = placed(after)
instances = sum(keys_before.values())
print(f"gds instances: {instances} placed before ({by_kind(key[0] for key in keys_before.elements())}), "
      f"{sum(keys_after.values())} after, instances of {len(vias)} via cells left out")
summary = report("gds instances", categorize(by_name(keys_before - keys_after, names_before),
                                             by_name(keys_after - keys_before, names_after)))
if summary:
    problems.append(f"gds instances differ: {summary}")
if instances == 0:
    problems.append(f"no placed instance in {args.before_gds}")


# the masters' own layouts, every layer
def cell_layers(layout, layers, name):
    cell = layout.cell(name)
    result = {}
    for key, index in layers.items():
        region = kdb.Region(cell.begin_shapes_rec(index))
        labels = collections.Counter(text.to_s() for text in kdb.Texts(cell.begin_shapes_rec(index)).each())
        if not region.is_empty() or labels:
            result[key] = (region, labels)
    return result


masters = sorted({key[0] for key in keys_before} & {key[0] for key in keys_after})
changed_masters = []
nothing = (kdb.Region(), collections.Counter())
for name in masters:
    old, new = cell_layers(before, layers_before, name), cell_layers(after, layers_after, name)
    differing = []
    for key in sorted(set(old) | set(new)):
        old_region, old_labels = old.get(key, nothing)
        new_region, new_labels = new.get(key, nothing)
        if not (old_region ^ new_region).is_empty() or old_labels != new_labels:
            differing.append(f"{key[0]}/{key[1]}")
    if differing:
        changed_masters.append(name)
        print(f"gds master {name} differs on {', '.join(differing)}")
print(f"gds masters: {len(masters)} compared, {len(changed_masters)} differ")
if changed_masters:
    problems.append(f"gds masters differ: {', '.join(changed_masters[:args.examples])}")


# def
# Every section that a metal-only change must keep is read whole, and a line in it that can't be read fails.
# The signal nets may change and are skipped, as are the sections that draw nothing.
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
SKIPPED = ("NETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "SLOTS",
           "STYLES", "PINPROPERTIES")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
INTEGER = re.compile(r"^-?\d+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_VALUES = ("USE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "SOURCE")
PIN_VALUES = ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
POINTS = {"LAYER": 2, "RECT": 2, "POLYGON": 3, "VIA": 1}


class Unreadable(Exception):
    pass


def read_def(path):
    statements = collections.defaultdict(list)
    sections = {}
    skipped = []
    section = None
    skipping = None
    tokens = []
    first = 0
    ended = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.lstrip()
        if skipping:
            if text.startswith("END ") and text.split()[1:2] == [skipping]:
                skipping = None
            continue
        if text.startswith("#"):
            continue
        for token in TOKEN.findall(text):
            if ended:
                fail(f"{path}:{number} goes on after END DESIGN")
            if not tokens:
                first = number
            if token != ";":
                tokens.append(token)
                # END lines carry no semicolon
                if tokens[0] == "END" and len(tokens) == 2:
                    if section and tokens[1] == section[0]:
                        name, declared, entries = section
                        if len(entries) != declared:
                            fail(f"{path} declares {declared} {name} and lists {len(entries)}")
                        sections[name] = entries
                        section = None
                    elif not section and tokens[1] == "DESIGN":
                        ended = True
                    else:
                        fail(f"{path}:{number} has END {tokens[1]} out of place")
                    tokens = []
                continue
            if section:
                if tokens[0] != "-":
                    fail(f"{path}:{first} is not an entry of {section[0]}: {' '.join(tokens)[:120]}")
                section[2].append((first, tokens[1:]))
            elif tokens[0] in SECTIONS + SKIPPED:
                if len(tokens) != 2 or not tokens[1].isdigit():
                    fail(f"{path}:{first} is not a section header: {' '.join(tokens)[:120]}")
                if tokens[0] in sections or tokens[0] in skipped:
                    fail(f"{path}:{first} opens a second {tokens[0]} section")
                if tokens[0] in SKIPPED:
                    skipped.append(tokens[0])
                    skipping = tokens[0]
                    tokens = []
                    break
                section = (tokens[0], int(tokens[1]), [])
            elif tokens[0] in STATEMENTS:
                statements[tokens[0]].append((first, tokens))
            else:
                fail(f"{path}:{first} is no DEF statement that this check reads: {' '.join(tokens)[:120]}")
            tokens = []
    if skipping or section or tokens:
        fail(f"{path} ends inside {skipping or (section[0] if section else ' '.join(tokens[:3]))}")
    if not ended:
        fail(f"{path} has no END DESIGN")
    return statements, sections, skipped


# ( x y ) or ( x y extension ), where a star repeats the coordinate of the point before
def point(tokens, position, last=None):
    close = position + 1
    while close < len(tokens) and tokens[close] not in ("(", ")"):
        close += 1
    values = tokens[position + 1:close]
    if tokens[position] != "(" or close == len(tokens) or tokens[close] != ")" or len(values) not in (2, 3):
        raise Unreadable(f"a point where '{' '.join(tokens[position:close + 1])}' stands")
    resolved = []
    for axis, value in enumerate(values):
        if value == "*" and last and axis < 2:
            value = last[axis]
        elif not INTEGER.match(value):
            raise Unreadable(f"a point where '{' '.join(tokens[position:close + 1])}' stands")
        resolved.append(value)
    return resolved, close + 1


def point_text(values):
    return f"( {' '.join(values)} )"


# a layer, rectangle, polygon or via: words and points up to the next option
def read_shape(tokens, position, least):
    words = []
    count = 0
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] == "(":
            values, position = point(tokens, position)
            words.append(point_text(values))
            count += 1
        else:
            words.append(tokens[position])
            position += 1
    if count < least:
        raise Unreadable(f"{count} points in '{' '.join(words)[:80]}'")
    return " ".join(words), position


def option_value(tokens, position, keyword):
    if position >= len(tokens) or tokens[position] == "+":
        raise Unreadable(f"+ {keyword} without a value")
    return tokens[position]


def read_pin(tokens):
    attributes = {}
    antennas = []
    ports = []
    position = 1
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            raise Unreadable(f"'{tokens[position]}' where an option should start")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and not ports):
            ports.append({"shapes": [], "place": ""})
        if keyword == "PORT":
            continue
        if keyword in ("LAYER", "POLYGON", "VIA"):
            text, position = read_shape(tokens, position, POINTS[keyword])
            ports[-1]["shapes"].append(f"{keyword} {text}")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values, position = point(tokens, position)
            if position == len(tokens) or tokens[position] not in ORIENTATIONS or len(values) != 2:
                raise Unreadable(f"+ {keyword} without an orientation")
            if ports[-1]["place"]:
                raise Unreadable("two placements of one port")
            ports[-1]["place"] = f"{keyword} {point_text(values)} {tokens[position]}"
            position += 1
        elif keyword == "SPECIAL":
            attributes[keyword] = "yes"
        elif keyword in PIN_VALUES:
            attributes[keyword] = option_value(tokens, position, keyword)
            position += 1
        elif keyword.startswith("ANTENNA"):
            text, position = read_shape(tokens, position, 0)
            antennas.append(f"{keyword} {text}")
        else:
            raise Unreadable(f"+ {keyword}")
    if "NET" not in attributes:
        raise Unreadable("a pin without + NET")
    if antennas:
        attributes["ANTENNA"] = ", ".join(sorted(antennas))
    return (tuple(sorted(attributes.items())),
            tuple(sorted((port["place"], tuple(sorted(port["shapes"]))) for port in ports)))


# one wire of special wiring: layer, width, shape and style, then points, vias and via arrays
def read_wire(tokens, position, status):
    if position + 1 >= len(tokens) or not INTEGER.match(tokens[position + 1]):
        raise Unreadable(f"a {status} wire without a layer and width")
    words = [status, tokens[position], tokens[position + 1]]
    position += 2
    while tokens[position:position + 1] == ["+"] and tokens[position + 1:position + 2] in (["SHAPE"], ["STYLE"]):
        words += tokens[position:position + 3]
        position += 3
    last = None
    while position < len(tokens) and tokens[position] not in ("+", "NEW"):
        token = tokens[position]
        if token == "(":
            last, position = point(tokens, position, last)
            words.append(point_text(last))
        elif token == "MASK" and position + 1 < len(tokens) and INTEGER.match(tokens[position + 1]):
            words += tokens[position:position + 2]
            position += 2
        elif token == "DO":
            array = tokens[position:position + 7]
            if len(array) != 7 or array[2] != "BY" or array[4] != "STEP" or \
                    not all(INTEGER.match(item) for item in array[1:2] + array[3:4] + array[5:7]):
                raise Unreadable(f"a via array where '{' '.join(array)}' stands")
            words += array
            position += 7
        elif last and not INTEGER.match(token) and token not in ("(", ")", "*"):
            words.append(token)
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTATIONS:
                words.append(tokens[position])
                position += 1
        else:
            raise Unreadable(f"'{token}' in the wire '{' '.join(words)[:80]}'")
    if not last:
        raise Unreadable(f"the wire '{' '.join(words)}' without a point")
    return " ".join(words), position


def read_special_net(tokens):
    position = 1
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        if ")" not in tokens[position:position + 5]:
            raise Unreadable(f"a connection where '{' '.join(tokens[position:position + 5])}' stands")
        close = tokens.index(")", position)
        connections.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    attributes = []
    wires = collections.Counter()
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 == len(tokens):
            raise Unreadable(f"'{tokens[position]}' where an option should start")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING:
            status = keyword
            if keyword == "SHIELD":
                status += " " + option_value(tokens, position, keyword)
                position += 1
            while True:
                wire, position = read_wire(tokens, position, status)
                wires[wire] += 1
                if tokens[position:position + 1] != ["NEW"]:
                    break
                position += 1
        elif keyword in ("RECT", "POLYGON", "VIA"):
            text, position = read_shape(tokens, position, POINTS[keyword])
            wires[f"{keyword} {text}"] += 1
        elif keyword == "FIXEDBUMP":
            attributes.append(keyword)
        elif keyword in NET_VALUES:
            attributes.append(f"{keyword} {option_value(tokens, position, keyword)}")
            position += 1
        elif keyword == "PROPERTY":
            text, position = read_shape(tokens, position, 0)
            attributes.append(f"{keyword} {text}")
        else:
            raise Unreadable(f"+ {keyword}")
    return (tuple(sorted(connections)), tuple(sorted(attributes))), wires


def read_blockage(tokens):
    if tokens[0] not in ("LAYER", "PLACEMENT"):
        raise Unreadable(f"a blockage of kind {tokens[0]}")
    words = []
    shapes = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in ("RECT", "POLYGON"):
            corners = []
            while tokens[position:position + 1] == ["("]:
                values, position = point(tokens, position)
                corners.append(point_text(values))
            if len(corners) < POINTS[token] or (token == "RECT" and len(corners) != 2):
                raise Unreadable(f"{token} with {len(corners)} points")
            words.append(f"{token} {' '.join(corners)}")
            shapes += 1
        elif token in ("(", ")"):
            raise Unreadable("a point outside RECT or POLYGON")
        else:
            words.append(token)
    if not shapes:
        raise Unreadable("a blockage without RECT or POLYGON")
    return " ".join(words)


def read_via(tokens):
    words = []
    position = 1
    while position < len(tokens):
        if tokens[position] == "(":
            values, position = point(tokens, position)
            words.append(point_text(values))
        else:
            words.append(tokens[position])
            position += 1
    return " ".join(words)


def read_row(tokens):
    words = tokens[2:]
    if len(words) < 4 or not INTEGER.match(words[1]) or not INTEGER.match(words[2]) or words[3] not in ORIENTATIONS:
        raise Unreadable("a row without site, origin and orientation")
    rest = words[4:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY" or not INTEGER.match(rest[1]) or not INTEGER.match(rest[3]):
            raise Unreadable("a row whose DO n BY m can't be read")
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3 or not INTEGER.match(rest[1]) or not INTEGER.match(rest[2]):
                raise Unreadable("a row whose STEP can't be read")
            rest = rest[3:]
    if rest and rest[:2] != ["+", "PROPERTY"]:
        raise Unreadable(f"'{' '.join(rest[:3])}' after the row's steps")
    return " ".join(words)


def read_tracks(tokens):
    if len(tokens) < 7 or tokens[1] not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP" or \
            not all(INTEGER.match(item) for item in tokens[2:7:2]):
        raise Unreadable("tracks without X or Y, start, DO and STEP")
    rest = tokens[7:]
    if rest[:1] == ["MASK"]:
        if len(rest) < 2 or not INTEGER.match(rest[1]):
            raise Unreadable("tracks whose MASK can't be read")
        rest = rest[3:] if rest[2:3] == ["SAMEMASK"] else rest[2:]
    if rest and (rest[0] != "LAYER" or len(rest) < 2):
        raise Unreadable(f"'{' '.join(rest[:3])}' after the tracks' steps")
    return " ".join(tokens[1:])


def read_all(path, entries, reader, what):
    result = []
    for number, tokens in entries:
        try:
            result.append((tokens[1] if what == "row" else tokens[0], reader(tokens)))
        except Unreadable as error:
            fail(f"{path}:{number} can't be read as a {what}: {error}")
    return result


def unique(path, items, what):
    result = {}
    for name, item in items:
        if name in result:
            fail(f"{path} lists {what} {name} twice")
        result[name] = item
    return result


def read_layout(path):
    statements, sections, skipped = read_def(path)
    header = {}
    for number, tokens in statements["DESIGN"]:
        if len(tokens) != 2:
            fail(f"{path}:{number} is not a DESIGN line")
        header["DESIGN"] = tokens[1]
    for number, tokens in statements["UNITS"]:
        if tokens[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(tokens) != 4:
            fail(f"{path}:{number} is not a UNITS DISTANCE MICRONS line")
        header["UNITS DISTANCE MICRONS"] = tokens[3]
    for number, tokens in statements["DIEAREA"]:
        try:
            header["DIEAREA"] = read_shape(tokens, 1, 2)[0]
        except Unreadable as error:
            fail(f"{path}:{number} can't be read as the die area: {error}")

    components = {}
    if "COMPONENTS" not in sections:
        fail(f"{path} has no complete COMPONENTS section")
    for number, tokens in sections["COMPONENTS"]:
        statement = " ".join(tokens)
        match = re.match(r"^(\S+) (\S+)( \+ .*)?$", statement)
        if not match:
            fail(f"{path}:{number} is not a component: {statement[:120]}")
        name, master = match.group(1), match.group(2)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            status, x, y, orientation = place.groups()
            components[name] = (master, orientation, f"({x} {y})", status)
        elif re.search(r"\+ (PLACED|FIXED|COVER)\b", statement):
            fail(f"{path}:{number} has a placement that can't be read: {statement[:120]}")
        else:
            components[name] = (master, "", "", "UNPLACED")
    if len(components) != len(sections["COMPONENTS"]):
        fail(f"{path} declares {len(sections['COMPONENTS'])} components and lists {len(components)} different names")

    layout = {"header": header, "components": components}
    if "PINS" in sections:
        layout["pins"] = unique(path, read_all(path, sections["PINS"], read_pin, "pin"), "pin")
    if "SPECIALNETS" in sections:
        layout["special nets"] = unique(path, read_all(path, sections["SPECIALNETS"], read_special_net, "special net"),
                                        "special net")
    if "VIAS" in sections:
        layout["vias"] = unique(path, read_all(path, sections["VIAS"], read_via, "via"), "via")
    if "BLOCKAGES" in sections:
        layout["blockages"] = collections.Counter(item for _, item in read_all(path, sections["BLOCKAGES"],
                                                                                 read_blockage, "blockage"))
    if statements["ROW"]:
        layout["rows"] = unique(path, read_all(path, statements["ROW"], read_row, "row"), "row")
    if statements["TRACKS"]:
        layout["tracks"] = collections.Counter(item for _, item in read_all(path, statements["TRACKS"], read_tracks,
                                                                             "TRACKS line"))
    layout["not compared"] = skipped + [keyword for keyword in ("GCELLGRID", "COMPONENTMASKSHIFT")
                                        if statements[keyword]]
    return layout


def_started = time.time()
layout_before = read_layout(args.before_def)
layout_after = read_layout(args.after_def)
header_before, components_before = layout_before["header"], layout_before["components"]
header_after, components_after = layout_after["header"], layout_after["components"]
print(f"def: {args.before_def} and {args.after_def} read in {time.time() - def_started:.0f} s")
for field in ("DESIGN", "UNITS DISTANCE MICRONS", "DIEAREA"):
    for path, header in ((args.before_def, header_before), (args.after_def, header_after)):
        if field not in header:
            fail(f"no {field} line in {path}")
    if header_before[field] != header_after[field]:
        problems.append(f"def {field} {header_before[field]} before and {header_after[field]} after")
if header_before["DESIGN"] != top_before.name:
    problems.append(f"def design {header_before['DESIGN']} is not the GDS top cell {top_before.name}")

changed = {name for name in set(components_before) | set(components_after)
           if components_before.get(name) != components_after.get(name)}
print(f"def components: {len(components_before)} before "
      f"({by_kind(entry[0] for entry in components_before.values())}), {len(components_after)} after")
summary = report("def components", categorize({name: components_before[name] for name in changed if name in components_before},
                                              {name: components_after[name] for name in changed if name in components_after}))
if summary:
    problems.append(f"def components differ: {summary}")
if not components_before:
    problems.append(f"no component in {args.before_def}")


# pins, supply wiring, its vias, rows, tracks and blockages, which must stay exactly as they were
def pin_differences(old, new):
    listing = []
    for name in sorted(set(old) & set(new)):
        if old[name] == new[name]:
            continue
        (old_attributes, old_ports), (new_attributes, new_ports) = old[name], new[name]
        if old_attributes != new_attributes:
            first, second = dict(old_attributes), dict(new_attributes)
            fields = [f"{key} {first.get(key, 'none')} to {second.get(key, 'none')}"
                      for key in sorted(set(first) | set(second)) if first.get(key) != second.get(key)]
            listing.append(("changed", f"{name} {', '.join(fields)}"))
            continue
        old_shapes = collections.Counter(shape for _, shapes in old_ports for shape in shapes)
        new_shapes = collections.Counter(shape for _, shapes in new_ports for shape in shapes)
        old_places = " ".join(place or "unplaced" for place, _ in old_ports)
        new_places = " ".join(place or "unplaced" for place, _ in new_ports)
        if old_shapes != new_shapes:
            lost = ", ".join(sorted(old_shapes - new_shapes)[:2]) or "nothing"
            gained = ", ".join(sorted(new_shapes - old_shapes)[:2]) or "nothing"
            listing.append(("reshaped", f"{name} lost {lost} and gained {gained}"))
        elif [place.split()[-1:] for place, _ in old_ports] != [place.split()[-1:] for place, _ in new_ports]:
            listing.append(("turned", f"{name} from {old_places} to {new_places}"))
        elif old_places != new_places:
            listing.append(("moved", f"{name} from {old_places} to {new_places}"))
        else:
            listing.append(("reshaped", f"{name} has its shapes in other ports"))
    listing += [("removed", f"{name}") for name in sorted(set(old) - set(new))]
    listing += [("added", f"{name}") for name in sorted(set(new) - set(old))]
    return listing


def net_differences(old, new):
    listing = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            listing.append(("removed", f"net {name} with {sum(old[name][1].values())} shapes"))
            continue
        if name not in old:
            listing.append(("added", f"net {name} with {sum(new[name][1].values())} shapes"))
            continue
        (old_attributes, old_wires), (new_attributes, new_wires) = old[name], new[name]
        if old_attributes != new_attributes:
            listing.append(("changed", f"{name} from {' '.join(' '.join(part) for part in old_attributes)} to "
                                       f"{' '.join(' '.join(part) for part in new_attributes)}"))
        for wire, times in sorted((old_wires - new_wires).items()):
            listing += [("lost", f"{name} lost {wire}")] * times
        for wire, times in sorted((new_wires - old_wires).items()):
            listing += [("gained", f"{name} gained {wire}")] * times
    return listing


def keyed_differences(old, new):
    listing = [("changed", f"{name} from {old[name]} to {new[name]}")
               for name in sorted(set(old) & set(new)) if old[name] != new[name]]
    listing += [("removed", f"{name} {old[name]}") for name in sorted(set(old) - set(new))]
    listing += [("added", f"{name} {new[name]}") for name in sorted(set(new) - set(old))]
    return listing


def counted_differences(old, new):
    listing = []
    for category, side, other in (("removed", old, new), ("added", new, old)):
        for item, times in sorted((side - other).items()):
            listing += [(category, item)] * times
    return listing


def used_vias(layout):
    names = set()
    for _, wires in layout.get("special nets", {}).values():
        for wire in wires:
            names.update(word for word in wire.split() if word in layout.get("vias", {}))
    for _, ports in layout.get("pins", {}).values():
        for _, shapes in ports:
            names.update(shape.split()[1] for shape in shapes if shape.startswith("VIA "))
    return names


# only the vias that the supply wiring and the pins use, since the router may add its own
used = used_vias(layout_before) | used_vias(layout_after)


def via_differences(old, new):
    return keyed_differences({name: old[name] for name in old if name in used},
                             {name: new[name] for name in new if name in used})


# name, where it stands in the DEF, comparison, size in the log
KEPT = (("pins", "PINS section", pin_differences, len),
        ("special nets", "SPECIALNETS section", net_differences,
         lambda nets: ", ".join(f"{name} {sum(wires.values())} shapes" for name, (_, wires) in sorted(nets.items()))),
        ("vias", "VIAS section", via_differences, lambda vias: f"{len(vias)} ({len(used & set(vias))} in use)"),
        ("rows", "ROW lines", keyed_differences, len),
        ("tracks", "TRACKS lines", counted_differences, lambda tracks: sum(tracks.values())),
        ("blockages", "BLOCKAGES section", counted_differences, lambda blockages: sum(blockages.values())))
OPTIONAL = ("vias", "blockages")
kept_equal = []
for name, what, compare, size in KEPT:
    old, new = layout_before.get(name), layout_after.get(name)
    if old is None and new is None:
        if name in OPTIONAL:
            print(f"def {name}: none in either layout")
        else:
            problems.append(f"def {what} missing from both {args.before_def} and {args.after_def}")
        continue
    if old is None or new is None:
        problems.append(f"def {what} missing from {args.before_def if old is None else args.after_def}")
        continue
    listing = compare(old, new)
    tally = collections.Counter(category for category, _ in listing)
    summary = ", ".join(f"{number} {category}" for category, number in tally.items())
    print(f"def {name}: {size(old)} before, {size(new)} after, {summary or 'equal'}")
    for category in tally:
        for _, text in [entry for entry in listing if entry[0] == category][:args.examples]:
            print(f"    {text[:300]}")
    if listing:
        first = ", ".join(text[:160] for _, text in listing[:3]) + (", ..." if len(listing) > 3 else "")
        problems.append(f"def {name} differ, {summary}: {first}")
    elif old:
        kept_equal.append(name)
skipped = sorted(set(layout_before["not compared"]) | set(layout_after["not compared"]))
print(f"def: not compared {', '.join(skipped) if skipped else 'nothing'}")

elapsed = time.time() - started
if problems:
    fail(f"{'; '.join(problems)} ({elapsed:.0f} s)")
base_layers = sum(1 for layer, _ in present if layer_class[layer] == "base")
print(f"PASS base_layers: {base_layers} base layers equal ({base_shapes} shapes), {instances} placed instances and "
      f"{len(masters)} masters equal, {len(components_before)} components equal, {', '.join(kept_equal)} equal; "
      f"routing shapes {routing_shapes[0]} before, {routing_shapes[1]} after, masks changed {masks_line} "
      f"({elapsed:.0f} s)")
