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

# gds layer numbers by name
numbers = collections.defaultdict(set)
try:
    for properties in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
        match = re.match(r"^\s*(\d+)\s*/\s*\d+\s+(.+?)\s*$", properties.findtext("name") or "")
        if not match:
            continue
        words = match.group(2).split()
        if len(words) > 1 and words[-1] in PURPOSES:
            words.pop()
        numbers[" ".join(words)].add(int(match.group(1)))
except ElementTree.ParseError as error:
    fail(f"{args.layer_properties} can't be read: {error}")
for name, number in re.findall(r"'([\w.]+) : (\d+)/\d+'", open(args.layer_map).read()):
    numbers[name.split(".")[0]].add(int(number))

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
# the cells with the masters and their placements below. Routing layers are only counted.
store = kdb.DeepShapeStore()
store.threads = args.threads
counts_before, counts_after = placements(before), placements(after)
problems = []
base_shapes = 0
base_changed = []
routing_shapes = [0, 0]
for key in present:
    layer = key[0]
    group = layer_class[layer]
    shapes_before, labels_before = flat_counts(before, layers_before, counts_before, key)
    shapes_after, labels_after = flat_counts(after, layers_after, counts_after, key)
    line = f"gds {layer}/{key[1]} {layer_name[layer]}, {group}: {shapes_before} shapes before, {shapes_after} after"
    if labels_before or labels_after:
        line += f", {labels_before} labels before, {labels_after} after"
    if group == "base":
        base_shapes += shapes_before
        regions = []
        for layout, layers in ((before, layers_before), (after, layers_after)):
            index = layers.get(key)
            regions.append(kdb.Region() if index is None else kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        same_shapes = difference.is_empty()
        xor_shapes, xor_area = (0, 0.0) if same_shapes else (difference.count(), difference.area() * dbu * dbu)
        line += f", xor {xor_shapes} shapes, {xor_area:.4f} um2"
        same_labels = top_labels(before, layers_before, key) == top_labels(after, layers_after, key)
        if not same_labels:
            line += ", top cell labels differ"
        if not same_shapes or not same_labels or shapes_before != shapes_after or labels_before != labels_after:
            base_changed.append(f"{layer}/{key[1]} {layer_name[layer]}")
    else:
        routing_shapes[0] += shapes_before
        routing_shapes[1] += shapes_after
    print(line)
if base_changed:
    problems.append(f"base layers differ: {', '.join(base_changed)}")
if base_shapes == 0:
    problems.append(f"no shape on any base layer in {args.before_gds}")
print(f"gds: layers compared in {time.time() - started:.0f} s")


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


# def components
def read_def(path):
    header = {}
    components = {}
    declared = None
    inside = False
    ended = False
    statement = ""
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if not inside:
            match = re.match(r"^(DESIGN|UNITS DISTANCE MICRONS|DIEAREA)\s+(.*?)\s*;$", text)
            if match:
                header[match.group(1)] = match.group(2)
            match = re.match(r"^COMPONENTS (\d+) ;$", text)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if text == "END COMPONENTS":
            ended = True
            break
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        match = re.match(r"^- (\S+) (\S+)( \+ .*)? ;$", statement)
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
        statement = ""
    if declared is None or not ended:
        fail(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)} different names")
    return header, components


header_before, components_before = read_def(args.before_def)
header_after, components_after = read_def(args.after_def)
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

elapsed = time.time() - started
if problems:
    fail(f"{'; '.join(problems)} ({elapsed:.0f} s)")
base_layers = sum(1 for layer, _ in present if layer_class[layer] == "base")
print(f"PASS base_layers: {base_layers} base layers equal ({base_shapes} shapes), {instances} placed instances and "
      f"{len(masters)} masters equal, {len(components_before)} components equal; "
      f"routing shapes {routing_shapes[0]} before, {routing_shapes[1]} after ({elapsed:.0f} s)")
